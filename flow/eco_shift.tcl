# ==============================================================================
# eco_shift.tcl    Hold repair of the scan shift paths on the routed block
# ==============================================================================

set eco_pass shift
source [file join [file dirname [info script]] eco_hold.tcl]
