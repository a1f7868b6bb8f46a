# ==============================================================================
# hold_shift.tcl    Hold repair of the scan shift paths at FF
# ==============================================================================

set hold_pass shift
source [file join [file dirname [info script]] hold.tcl]
