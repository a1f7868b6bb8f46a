# ==============================================================================
# eco_hold.tcl    Electrical and hold repair on the routed block
# ==============================================================================

# Three passes at FF, each a session of its own. The electrical edits come
# first and are routed, so that the hold repair reads extracted parasitics on
# every net. Hold is then repaired in mbist mode (every func path and the BIST
# multiplexers) and in shift mode, in two sessions since a second SDC cannot
# replace the first, and both are routed once at the end of the shift pass.
# Both read the SPEF of the electrical pass. In a trial with the edits and the
# hold repair in one session, the repair read the new clock leaf by wire load
# and spent hundreds of buffers on one endpoint that it never moved.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

if {![info exists eco_pass]} {
  set eco_pass mbist
}
set pass [dict get {
  electrical {from 9_1_eco            to 9_2_eco_electrical mode mbist spef 9_1_eco            route 1}
  mbist      {from 9_2_eco_electrical to 9_3_eco_hold       mode mbist spef 9_2_eco_electrical route 0}
  shift      {from 9_3_eco_hold       to 9_4_eco_shift      mode shift spef 9_2_eco_electrical route 1}
} $eco_pass]
set from [dict get $pass from]

# ------------------------------------------------------------------------------
# Views and extracted timing at FF
# ------------------------------------------------------------------------------

# The platform's ICG clock arcs hold only while ENA or SE is 1, so with SE held
# at 1 in shift mode OpenSTA passes no clock edge through the configuration
# clock gate, and its registers go untimed. The SEQ views here are run-time
# copies without that condition (scripts/icg_liberty.py); in run r06 the flow
# left 56 shift hold misses behind the gate that sign-off found.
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

# In the shift pass the nets that the mbist pass changed are unrouted and read
# no or partial parasitics from the SPEF of the electrical pass.
read_routed_stage $from [dict get $pass spef] [dict get $pass mode]

set block [ord::get_db_block]

report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Incremental route setup
# ------------------------------------------------------------------------------

set before [cell_places $block]

set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental

# ------------------------------------------------------------------------------
# Clock leaves, scan outputs and slew (electrical pass)
# ------------------------------------------------------------------------------

if {$eco_pass eq "electrical"} {
  # A register hung straight on a branch net far from its driver gets a
  # buffer of its own halfway along. In run r06 u_output.request_error sat
  # 91 um from its branch buffer, with 61.8 ps of clock slew at TT against 60.
  set leaf_count 0
  foreach pin [get_pins [all_registers -clock_pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found sink_x sink_y
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($sink_x - $driver_x) + abs($sink_y - $driver_y)}]
    if {$distance <= [um 50]} {
      continue
    }
    set name [$iterm getName]
    set x [expr {($sink_x + $driver_x) / 2.0 / [um 1]}]
    set y [expr {($sink_y + $driver_y) / 2.0 / [um 1]}]
    puts "clock leaf buffer for $name, [expr {$distance / double([um 1])}] um from [[$driver getInst] getName]"
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [get_full_name $pin]] \
      -location [list $x $y] -buffer_name clkbuf_eco_leaf_$leaf_count -net_name clknet_eco_leaf_$leaf_count
    incr leaf_count
  }
  puts "clock leaf buffers: $leaf_count"

  # The scan outputs are constant under case analysis in the functional
  # modes, so buffer_ports left them out.
  foreach port [lsort -dictionary [lmap port [get_ports scan_out*] {get_full_name $port}]] {
    set port_net [[$block findBTerm $port] getNet]
    set index [string map {[ _ ] {}} [string range $port [string length scan_out] end]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$port_net getName] \
      -buffer_name scan_out_buffer$index
  }

  # Constants get a tie cell beside each load. Synthesis left one TIELO for
  # 15 loads spread over 135 x 128 um (net _065063_), and in run r07 its one
  # buffer still saw 351 ps of slew at SS against 320.
  set tie_masters [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      dict set tie_masters $master 1
    }
  }
  foreach master [dict keys $tie_masters] {
    puts "tie fanout: $master"
    repair_tie_fanout -verbose [get_lib_pins -of_objects [get_lib_cells $master] -filter "direction == output"]
  }

  # repair_design reads routed nets by wire load (EST-0027) and left these
  # over the limit. A net whose loads see too much slew on extracted
  # parasitics has its loads split, at the median of the longer side of
  # their box, into groups of at most 24 within 80 um, each behind a buffer
  # at its centre. In run r06 the router joined the 81 loads of net5516 in a
  # chain, with 118 ps of wire delay and 0.36 ns of slew at the far end.
  dict for {name net} [slew_violator_nets] {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y [$iterm getName]]
      }
    }
    set groups [load_groups $loads 24 [um 80]]
    puts "slew: net $name, [llength $loads] loads in [llength $groups] groups"
    set group 0
    foreach members $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 0}]] / double([llength $members]) / [um 1]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / double([llength $members]) / [um 1]}]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [lmap load $members {lindex $load 2}] \
        -location [list $x $y] -buffer_name ${name}_split$group -net_name ${name}_split$group
      incr group
    }
  }
} else {

  # ----------------------------------------------------------------------------
  # Hold repair
  # ----------------------------------------------------------------------------

  set cells_before [llength [$block getInsts]]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 1 -verbose

  # Sign-off of run r12's first database read the enable of bank 4 at -1.8 ps
  # of hold at FF, where this pass had left every endpoint above its 5 ps
  # margin. A wider margin for the whole pass ran out of buffers (RSZ-0060),
  # so that pin alone gets one more buffer ahead of it.
  if {$eco_pass eq "mbist"} {
    set extra 0
    foreach name {u_line_buffer.u_lb_bank4.u_macro/ce_in} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $name] \
        -buffer_name hold_extra_$extra -net_name hold_extra_net_$extra
      incr extra
    }
    puts "extra hold buffers: $extra"
  }
  puts "hold buffers: [expr {[llength [$block getInsts]] - $cells_before}]"
}
global_connect

# The incremental route may leave a few overflows at the new buffers' pins
# for the detailed route to resolve: run r10's mbist pass stopped on 4 of
# 673,414 M2 tracks. The shift pass's detailed route below fails the stage if
# it keeps a violation.
legalize_changed_cells $block $before
global_route -end_incremental -allow_congestion -verbose
unroute_touched_nets $block $before
unroute_listed_pins $block

# The mbist pass leaves its nets to the detailed route of the shift pass.
if {[dict get $pass route]} {
  eco_detailed_route $flow_dir/reports/[dict get $pass to]_drc.rpt

  if {![design_is_routed]} {
    error "nets are left unrouted after the ECO"
  }
  if {[file size $flow_dir/reports/[dict get $pass to]_drc.rpt] > 0} {
    error "the ECO route ends with violations, see [dict get $pass to]_drc.rpt"
  }
}
report_design_area
save_stage [dict get $pass to]
