# ==============================================================================
# eco_final_hold_1.tcl    Round 1 of the hold repair on the routed block at FF
# ==============================================================================

set final_round 1
source [file join [file dirname [info script]] eco_final_hold.tcl]
