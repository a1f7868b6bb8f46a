# ==============================================================================
# views_abstract.tcl    Abstract, netlist and parasitics hand-off views
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set view_dir $::env(VIEW_DIR)

load_stage final
set ::clock_tree_built 1
read_constraints func

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $view_dir/brayer_ilp.lef
write_verilog $view_dir/brayer_ilp.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

extract_routed
write_spef $view_dir/brayer_ilp.spef
