# ==============================================================================
# eco_electrical.tcl    Clock leaf, scan output and slew repair
# ==============================================================================

set eco_pass electrical
source [file join [file dirname [info script]] eco_hold.tcl]
