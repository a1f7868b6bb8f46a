# ==============================================================================
# detail_place.tcl    Design repair and legal placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 5_1_scan_stitch

# A buffer at every port. buffer_ports leaves out the clock and the inputs held
# by case analysis, scan_en and test_mode, so those get one by insert_buffer,
# and their case analysis is lifted for the repair: in run r05 the scan_en net
# was never repaired, and sign-off read 387 ns of slew at its 10,051 SE pins.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$port_net getName] \
    -buffer_name ${port}_buffer
  unset_case_analysis [get_ports $port]
}

estimate_parasitics -placement
repair_design

# Buffers from the repair get their supply pins here
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
save_stage 6_detail_place
