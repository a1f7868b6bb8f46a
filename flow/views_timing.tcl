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

# The model counts an input's driving cell into every arc, and set_drive does
# not take the cell away: on run r06 the clock port's BUFx4 stayed in the clock
# path (20.5 ps at SS) with set_drive 0. The view is written from a copy of the
# constraints without set_driving_cell, and the chip top applies its own drivers.
set ideal_dir $view_dir/constraints_$flavour
file mkdir $ideal_dir
foreach sdc [glob $root_dir/constraints/*.sdc] {
  set in [open $sdc]
  set text [read $in]
  close $in
  set out [open $ideal_dir/[file tail $sdc] w]
  puts -nonewline $out [regsub -all -line {^\s*set_driving_cell\M.*$} $text {}]
  close $out
}
read_sdc $ideal_dir/brayer_ilp_func.sdc

write_timing_model -library_name brayer_ilp_$flavour $view_dir/brayer_ilp_$flavour.lib
