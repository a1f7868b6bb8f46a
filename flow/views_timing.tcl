# ==============================================================================
# views_timing.tcl    Liberty timing model of one corner
# ==============================================================================

# One corner a session, so that no view takes another corner's delays.
source [file join [file dirname [info script]] common.tcl]

set view_dir $::env(VIEW_DIR)
set flavour  $::env(VIEW_CORNER)

read_timing_views $flavour

read_db $flow_dir/final.odb
read_spef $view_dir/brayer_ilp.spef
set ::clock_tree_built 1
read_constraints func

# The model counts a port's driving cell into every arc, so the inputs are
# left ideal here and the chip top applies its own drivers.
set_drive 0 [all_inputs]

write_timing_model -library_name brayer_ilp_$flavour $view_dir/brayer_ilp_$flavour.lib
