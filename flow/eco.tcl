# ==============================================================================
# eco.tcl    Setup repair on the routed block with extracted parasitics
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 9_detail_route

set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# The SPEF of eco_extract.tcl, so that this database keeps the router's patches
read_spef $flow_dir/9_detail_route.spef
report_worst_slack -max
report_tns

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Places and masters before the repair, to find the nets it touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

if {[sta::worst_slack_cmd max] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal
  global_connect
  detailed_placement
  global_route -end_incremental

  # Every net of a new, resized or moved cell loses its wires and is routed
  # again from its new guides.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "nets routed again: [dict size $touched]"
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  detailed_route \
    -output_drc $flow_dir/reports/eco_route_drc.rpt \
    -droute_end_iter 64 \
    -or_seed 1 \
    -verbose 1

  if {![design_is_routed]} {
    error "nets are left unrouted after the ECO"
  }
  save_stage 9_1_eco

  # Slack of the repaired block, from a SPEF of its own extraction, read
  # after the database is written
  extract_routed
  write_spef $flow_dir/9_1_eco.spef
  read_spef $flow_dir/9_1_eco.spef
  report_worst_slack -max
  report_tns
} else {
  puts "no setup violation: the routed block is kept as it is"
  save_stage 9_1_eco
}
