# ==============================================================================
# global_route.tcl    Global route and repair on its parasitics
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 7_2_hold_shift

set ::clock_tree_built 1
read_constraints

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# M2 carries the cells' pins and the rails' vias, so it gets the largest cut.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

pin_access
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $flow_dir/reports/congestion.rpt \
  -verbose

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Only SS is loaded here, so the hold buffers of the previous stage are kept.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap -skip_buffer_removal

# Only the nets that the repair and the legalizer touched are routed again.
global_route -start_incremental
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_design_area

save_stage 8_global_route
