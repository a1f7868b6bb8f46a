# ==============================================================================
# bad_routed.tcl    A copy of the routed database with a signal wire on M8
# ==============================================================================

# The floorplan check's wire_layers item must fail on it. Reads BAD_INPUT_ODB,
# writes BAD_OUTPUT_ODB.
read_db $::env(BAD_INPUT_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set net  [odb::dbNet_create $block bad_m8_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint 20000 20000
$encoder addPoint 40000 20000
$encoder end
write_db $::env(BAD_OUTPUT_ODB)
