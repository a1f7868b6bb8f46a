# ==============================================================================
# eco_final_hold.tcl    Hold at FF on the routed block's own extraction
# ==============================================================================

# The hold passes of eco_hold.tcl time the nets that they split on the
# parasitics of the whole net before the edit, and the slew pass then gives
# some drivers a faster twin, so no earlier pass reads the block as it is
# routed. In run r13 the mbist pass put hold9735 on one branch of
# u_texture_h.write_data[213]'s output, toward ping-pong 1, and read the branch
# toward ping-pong 0 at its margin; on the routed block the flop drove the
# shorter net faster, and sign-off read u_pingpong0 wd_in[213] at -3.59 ps of
# hold at FF.
#
# This pass reads the routed block with the SPEF of its own extraction, in
# mbist mode at FF, and repairs hold with 5 ps of margin at every endpoint and
# 10 ps at every SRAM input: the SRAM inputs are the endpoints whose paths are
# shortest (one or two gates from a flop) and whose drivers fan out to a second
# SRAM or a scan input, as in r13. The margin of the SRAM inputs comes from a
# hold uncertainty on the clock pin of every SRAM, which replaces the clock's
# own 10 ps from brayer_ilp_common.sdc at those pins and nowhere else.
#
# Round 1 always repairs, routes and writes 9_6_eco_final_hold_1. Round 2 reads
# round 1's routed block on its own extraction: with every endpoint at zero or
# more it keeps the block as it is, else it repairs and routes once more.
# Neither round reads shift, func or capture mode: their hold is judged by
# sign-off.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set pass [dict get {
  1 {eco_pass final_hold_1 from 9_5_eco_slew       to 9_6_eco_final_hold_1}
  2 {eco_pass final_hold_2 from 9_6_eco_final_hold_1 to 9_7_eco_final_hold_2}
} $final_round]
set eco_pass [dict get $pass eco_pass]
set from [dict get $pass from]

set hold_margin 5.0
set sram_margin 10.0

# ------------------------------------------------------------------------------
# Views and extracted timing at FF
# ------------------------------------------------------------------------------

# The SEQ views are the run-time copies whose clock gate arcs hold without
# condition, as in eco_hold.tcl.
source $platform/liberty_suppressions.tcl
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_FF_nldm_{211120,220122}.lib.gz]] {
  read_liberty $lib
}
foreach lib [lsort [glob $flow_dir/liberty/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib]] {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_routed_stage $from $from mbist

set block [ord::get_db_block]

# The SDC's hold uncertainty, which the SRAM clock pins' figure replaces. The
# stage stops if the SDC no longer gives it in this form.
set sdc_file $root_dir/constraints/brayer_ilp_common.sdc
set in [open $sdc_file]
set sdc_text [read $in]
close $in
if {![regexp {set_clock_uncertainty -hold ([0-9.]+) \[get_clocks \{clk cfg_clk\}\]} $sdc_text -> clock_hold_uncertainty]} {
  error "no hold uncertainty of clk and cfg_clk found in $sdc_file"
}

puts "hold at FF in mbist mode, as sign-off reads it:"
report_worst_slack -min
report_tns -min
set worst_plain [sta::worst_slack_cmd min]

# Every SRAM's clock pin. The block has 12 SRAMs.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL"} {
      error "SRAM [$inst getName] has no pin clk"
    }
    lappend sram_clocks [$clock_pin getName]
  }
}
if {[llength $sram_clocks] != 12} {
  error "[llength $sram_clocks] SRAM clock pins found, 12 expected"
}
set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $sram_margin - $hold_margin}] \
  [get_pins $sram_clocks]

puts "hold at FF in mbist mode, with [expr {$sram_margin - $hold_margin}] ps more at the SRAM inputs:"
report_worst_slack -min
report_tns -min

# SRAM inputs below their margin, as listed before the repair
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      lappend sram_pins [$iterm getName]
    }
  }
}
set below 0
foreach pin_name $sram_pins {
  set slack [get_property [get_pins $pin_name] slack_min]
  if {$slack < $hold_margin} {
    incr below
  }
}
puts "SRAM inputs: [llength $sram_pins], below $sram_margin ps of hold slack: $below"

# ------------------------------------------------------------------------------
# Repair and route
# ------------------------------------------------------------------------------

if {$final_round == 2 && $worst_plain >= 0} {
  puts "round 2: hold is met at every endpoint, the block is kept as it is"
  save_stage [dict get $pass to]
  return
}

set before [cell_places $block]

set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental

set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -verbose
puts "hold buffers: [expr {[llength [$block getInsts]] - $cells_before}]"
report_worst_slack -min
global_connect

legalize_changed_cells $block $before
global_route -end_incremental -allow_congestion -verbose
unroute_touched_nets $block $before
unroute_listed_pins $block

set drc_report $flow_dir/reports/[dict get $pass to]_drc.rpt
eco_detailed_route $drc_report
if {![design_is_routed]} {
  error "nets are left unrouted after the ECO"
}
if {[file size $drc_report] > 0} {
  error "the ECO route ends with violations, see $drc_report"
}
report_design_area
save_stage [dict get $pass to]
