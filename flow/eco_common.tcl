# ==============================================================================
# eco_common.tcl    Changed cells and their nets in the ECO stages
# ==============================================================================

# Master and place of every cell, taken before an ECO edits the block
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# Only new and resized cells are legalized: the rest are locked meanwhile, so
# that the nets to route again stay few.
proc legalize_changed_cells {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Every net of a new, resized or moved cell loses its wires and is routed
# again from its new guides.
proc unroute_touched_nets {block before} {
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "nets routed again: [dict size $touched]"
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# A routed database with the SPEF of its own extraction. The SPEF goes in
# ahead of the SDC, since the port budgets take the mean clock arrival at the
# time the SDC is read.
proc read_routed_stage {name spef {mode mbist}} {
  global flow_dir
  read_db $flow_dir/$name.odb
  read_spef $flow_dir/$spef.spef
  set ::clock_tree_built 1
  read_constraints $mode
  set_layers
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
}

# Nets with a load pin over the slew limit. A report line that names a
# violation but does not parse stops the stage.
proc slew_violator_nets {} {
  with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set nets [dict create]
  foreach line [split $report "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
      error "slew report line not understood: $line"
    }
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    dict set nets [$net getName] $net
  }
  return $nets
}

# Loads {x y pin} halved at the median of the longer side of their box until
# each group has at most size loads and a box of at most span (database units)
# in half perimeter
proc load_groups {loads size span} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || ([llength $loads] <= $size && $width + $height <= $span)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [load_groups [lrange $sorted $half end] $size $span]]
}

# The ECO route can stop with DRT-1231 on the pin of a cell that the ECO did not
# touch: run r11's electrical pass stopped in its third iteration on the SI pin
# of u_texture_h.job_q[88], 100 um from every edit. A second route in the same
# session kept 28 spacing violations that the first had left, so the pin is
# written to a list and the stage stops. make runs the stage again in a new
# session, and the nets of the listed pins lose their wires before the route.
proc reroute_list {} {
  global flow_dir eco_pass
  return $flow_dir/reports/${eco_pass}_reroute_pins.txt
}

proc unroute_listed_pins {block} {
  if {![file exists [reroute_list]]} {
    return
  }
  set in [open [reroute_list]]
  set pin_names [split [string trim [read $in]] "\n"]
  close $in
  foreach pin_name $pin_names {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "listed pin $pin_name has no net"
    }
    set net [$iterm getNet]
    puts "routed again for $pin_name: [$net getName]"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc eco_detailed_route {drc_report} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $drc_report \
      -droute_end_iter 64 \
      -or_seed 1 \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {[regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
    set out [open [reroute_list] a]
    puts $out $pin_name
    close $out
    error "$message on $pin_name, listed in [reroute_list] for the next attempt"
  }
  error $message
}
