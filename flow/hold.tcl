# ==============================================================================
# hold.tcl    Hold repair at FF
# ==============================================================================

# Two passes, each a session of its own, since a second SDC cannot replace the
# first. The mbist pass times every func path and the BIST multiplexers. The
# shift pass (hold_shift.tcl) then repairs the scan shift paths and the ports
# on the tester's clock, which the functional modes leave untimed with scan_en
# at 0: in run r05 the shift mode missed hold at SS by 78 ps from cfg_rst_n to
# its first synchronizer stage.
source [file join [file dirname [info script]] common.tcl]

if {![info exists hold_pass]} {
  set hold_pass mbist
}
set pass [dict get {
  mbist {from 7_cts    to 7_1_hold       percent 20}
  shift {from 7_1_hold to 7_2_hold_shift percent 5}
} $hold_pass]

read_timing_views FF
read_db $flow_dir/[dict get $pass from].odb
set ::clock_tree_built 1
read_constraints $hold_pass
set_layers
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -min

set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 5 -max_buffer_percent [dict get $pass percent]
puts "hold buffers: [expr {[llength [$block getInsts]] - $cells_before}]"

global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_design_area

save_stage [dict get $pass to]
