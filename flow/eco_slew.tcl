# ==============================================================================
# eco_slew.tcl    Faster drivers for nets over the slew limit at SS
# ==============================================================================

# The driver of each net over the slew limit at SS takes its SLVT twin, which
# has the same footprint, so the routing stands. In run r07 the electrical
# pass left the tie-low net _065063_, whose 15 loads spread over the die,
# behind one BUFx4 at their centre, with 351 ps at three pins against 320.
source [file join [file dirname [info script]] common.tcl]

read_timing_views SS
read_db $flow_dir/9_4_eco_shift.odb

# The SPEF goes in ahead of the SDC, since the port budgets take the mean clock
# arrival at the time the SDC is read.
read_spef $flow_dir/9_4_eco_shift.spef
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Drivers over the limit
# ------------------------------------------------------------------------------

with_output_to_variable slew_report {
  report_check_types -max_slew -violators
}
puts $slew_report

set drivers [dict create]
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    set driver [[$net getFirstOutput] getInst]
    dict set drivers [$driver getName] $driver
  }
}

dict for {name inst} $drivers {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} {
    error "slew: $name is $master, which has no faster twin"
  }
  puts "slew: $name from $master to $twin"
  replace_cell [get_cells $name] $twin
}

report_check_types -max_slew -violators

save_stage 9_5_eco_slew
