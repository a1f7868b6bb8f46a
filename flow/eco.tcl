# ==============================================================================
# eco.tcl    Setup repair on the routed block with extracted parasitics
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

read_timing_views
read_routed_stage 9_detail_route 9_detail_route

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

report_worst_slack -max
report_tns

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set before [cell_places $block]

if {[sta::worst_slack_cmd max] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal
  global_connect
  legalize_changed_cells $block $before
  global_route -end_incremental
  unroute_touched_nets $block $before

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
