# ==============================================================================
# check_floorplan.tcl    Floorplan rules on a placed database
# ==============================================================================

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL database: CHECK_ODB names no file"
  exit 1
}
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlap {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

set core_target   {240.0 300.0}
set aspect_range  {1.20 1.30}
set margin_range  {1.0 5.0}
set util_max      0.55
set keepout_size  45.0
set slvt_max      0.35
set signal_layers {M2 M3 M4 M5 M6 M7}
set top_supply    M9

set mirrored_banks {u_line_buffer.u_lb_bank0.u_macro u_line_buffer.u_lb_bank2.u_macro u_line_buffer.u_lb_bank4.u_macro}
set upright_banks  {u_line_buffer.u_lb_bank1.u_macro u_line_buffer.u_lb_bank3.u_macro u_line_buffer.u_lb_bank5.u_macro}
set tile_stack     {u_tile_buffer.u_tile_texture.u_macro u_tile_buffer.u_tile_residual.u_macro u_tile_buffer.u_tile_residual_hi.u_macro}

set pin_sides {
  west  {base_* info_*}
  east  {req_* pred_*}
  south {axi_* cfg_irq cfg_phase clk rst_n cfg_rst_n scan_* test_mode}
}

# ------------------------------------------------------------------------------
# Die and core
# ------------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
set aspect [expr {$core_h / $core_w}]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
                  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]

lassign $core_target target_w target_h
result [expr {abs($core_w - $target_w) <= 0.02 * $target_w && abs($core_h - $target_h) <= 0.02 * $target_h}] \
  core [format "%.3f x %.3f um, plan %.0f x %.0f within 2%%" $core_w $core_h $target_w $target_h]
result [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
  aspect [format "core height over width %.3f, allowed %s to %s" $aspect {*}$aspect_range]
set margin_ok 1
foreach side $margins {
  if {$side < [lindex $margin_range 0] || $side > [lindex $margin_range 1]} {
    set margin_ok 0
  }
}
result $margin_ok margins [format "west %.3f south %.3f east %.3f north %.3f um, allowed %s to %s" {*}$margins {*}$margin_range]

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

set ko_x1 [expr {[$die xMax] - round($keepout_size * $dbu)}]
set ko_y1 [expr {[$die yMax] - round($keepout_size * $dbu)}]
set ko_x2 [$die xMax]
set ko_y2 [$die yMax]
set ko_core_area [expr {max(0, [$core xMax] - $ko_x1) * max(0, [$core yMax] - $ko_y1)}]

set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $ko_x1 && [$box yMin] <= $ko_y1 && [$box xMax] >= $ko_x2 && [$box yMax] >= $ko_y2} {
    set covered 1
  }
}
result $covered keepout_placement "hard placement blockage over the 45 x 45 um corner"

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $ko_x1 && [$box yMin] <= $ko_y1 && [$box xMax] >= $ko_x2 && [$box yMax] >= $ko_y2} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set missing {}
foreach level {1 2 3 4 5 6 7 8 9} {
  if {"M$level" ni $blocked} {
    lappend missing M$level
  }
}
result [expr {![llength $missing]}] keepout_routing "routing obstructions on M1 to M9, missing: [expr {[llength $missing] ? $missing : {none}}]"

set intruders {}
foreach inst [$block getInsts] {
  if {[overlap [$inst getBBox] $ko_x1 $ko_y1 $ko_x2 $ko_y2]} {
    lappend intruders [$inst getName]
  }
}
result [expr {![llength $intruders]}] keepout_cells "[llength $intruders] instances inside [lrange $intruders 0 4]"

set pins_inside {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlap $box $ko_x1 $ko_y1 $ko_x2 $ko_y2]} {
        lappend pins_inside [$bterm getName]
      }
    }
  }
}
result [expr {![llength $pins_inside]}] keepout_pins "[llength $pins_inside] pins inside [lrange $pins_inside 0 4]"

set wires_inside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlap $box $ko_x1 $ko_y1 $ko_x2 $ko_y2]} {
        incr wires_inside
      }
    }
  }
}
result [expr {!$wires_inside}] keepout_grid "$wires_inside supply shapes inside"

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set free_area [expr {[um [um [expr {double([$core dx]) * [$core dy] - $ko_core_area}]]]}]
set util [expr {($cell_area + $macro_area) / $free_area}]
result [expr {$util <= $util_max}] utilization [format "%.1f%% of %.0f um2 (cells and taps %.0f, macros %.0f), at most %.0f%%" \
  [expr {100 * $util}] $free_area $cell_area $macro_area [expr {100 * $util_max}]]

set share [expr {$cells ? double($slvt) / $cells : 1.0}]
result [expr {$cells > 0 && $share <= $slvt_max}] slvt_share [format "%d of %d cells, %.1f%%, at most %.0f%%" \
  $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_max}]]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set misplaced {}
set unplaced {}
set seen 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  set want ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  incr seen
  if {[pin_side $bterm] ne $want} {
    lappend misplaced "$name ([pin_side $bterm], plan [expr {$want eq {} ? {none} : $want}])"
  }
}
result [expr {$seen > 0 && ![llength $unplaced] && ![llength $misplaced]}] pin_sides \
  "$seen pins, [llength $unplaced] unplaced, [llength $misplaced] off their edge [lrange $misplaced 0 3]"

set east_high 0
foreach bterm [$block getBTerms] {
  if {[pin_side $bterm] eq "east"} {
    set east_high [expr {max($east_high, [[[lindex [$bterm getBPins] 0] getBBox] yMax])}]
  }
}
result [expr {$east_high <= $ko_y1}] east_below_keepout [format "highest east pin at %.3f um, keep-out from %.3f" [um $east_high] [um $ko_y1]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc check_orient {names orient label} {
  global block
  set wrong {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend wrong "$name missing"
    } elseif {[$inst getOrient] ne $orient} {
      lappend wrong "$name [$inst getOrient]"
    }
  }
  result [expr {![llength $wrong]}] $label "[llength $names] macros $orient, wrong: [expr {[llength $wrong] ? $wrong : {none}}]"
}
check_orient $mirrored_banks MY line_buffer_mirrored
check_orient $upright_banks R0 line_buffer_upright
check_orient $tile_stack MY tile_stack

set site [lindex [[lindex [$block getRows] 0] getSite] 0]
set off_grid {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  set dx [expr {([$box xMin] - [$core xMin]) % [$site getWidth]}]
  set dy [expr {([$box yMin] - [$core yMin]) % [$site getHeight]}]
  if {$dx || $dy || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend off_grid [$inst getName]
  }
}
result [expr {$macros == 12 && ![llength $off_grid]}] macro_grid "$macros macros, off the site grid, unfixed or outside the core: [llength $off_grid] [lrange $off_grid 0 3]"

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set bad_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $signal_layers} {
        lappend bad_pins "[$bterm getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
result [expr {![llength $bad_pins]}] pin_layers "signal pins outside M2 to M7: [llength $bad_pins] [lrange $bad_pins 0 3]"

set high_wires {}
set decoder [odb::dbWireDecoder]
set top_level [[$tech findLayer $top_supply] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_wires [$net getName]
      }
    }
  }
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ni {NULL {}}} {
    # Each wire segment (a point after a point or a via) and each patch
    # rectangle is on the layer that the decoder holds at that step.
    $decoder begin [$net getWire]
    set after_point 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set shape $after_point
        set after_point 1
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set shape 0
        set after_point 1
      } else {
        set shape [expr {$op == $odb::dbWireDecoder_RECT}]
        set after_point 0
      }
      if {$shape && [[$decoder getLayer] getName] ni $signal_layers} {
        lappend high_wires [$net getName]
        break
      }
    }
  }
}
result [expr {![llength $high_wires]}] wire_layers "signal wires on M2 to M7 and supply up to $top_supply: [llength $high_wires] outside"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
