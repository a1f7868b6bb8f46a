# ==============================================================================
# eco_final_hold_2.tcl    Round 2 of the hold repair on the routed block at FF
# ==============================================================================

set final_round 2
source [file join [file dirname [info script]] eco_final_hold.tcl]
