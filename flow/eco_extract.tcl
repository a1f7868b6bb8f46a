# ==============================================================================
# eco_extract.tcl    Parasitics of a routed database
# ==============================================================================

# A session of its own, since extraction drops the router's patches: the ECO
# stages then read this SPEF into an unextracted copy of the database.
source [file join [file dirname [info script]] common.tcl]

set stage $::env(EXTRACT_STAGE)
load_stage $stage
set ::clock_tree_built 1
read_constraints

extract_routed
write_spef $flow_dir/$stage.spef
