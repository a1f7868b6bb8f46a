# ==============================================================================
# eco_extract.tcl    Parasitics and setup slack of the routed block
# ==============================================================================

# A session of its own, since extraction drops the router's patches: the ECO
# stage then reads this SPEF into an unextracted copy of the database.
source [file join [file dirname [info script]] common.tcl]

load_stage 9_detail_route
set ::clock_tree_built 1
read_constraints

extract_routed
write_spef $flow_dir/9_detail_route.spef
