# ==============================================================================
# eco_slew.tcl    Faster drivers for nets over the slew limit at SS
# ==============================================================================

# The driver of each net over the slew limit at SS takes its SLVT twin, which
# has the same footprint, so the routing stands. In run r07 the electrical
# pass left the tie-low net _065063_, whose 15 loads spread over the die,
# behind one BUFx4 at their centre, with 351 ps at three pins against 320.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

read_timing_views SS
read_routed_stage 9_4_eco_shift 9_4_eco_shift

# ------------------------------------------------------------------------------
# Drivers over the limit
# ------------------------------------------------------------------------------

report_check_types -max_slew -violators

set drivers [dict create]
dict for {name net} [slew_violator_nets] {
  set driver [[$net getFirstOutput] getInst]
  dict set drivers [$driver getName] $driver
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
