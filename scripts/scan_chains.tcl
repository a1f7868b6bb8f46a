# ==============================================================================
# scan_chains.tcl    Scan chains traced from port to port
# ==============================================================================

foreach name {SCAN_TRACE_ODB SCAN_TRACE_RPT SCAN_TRACE_ORDER} {
  if {![info exists ::env($name)]} {
    puts "SCAN FAIL $name is not set"
    exit 1
  }
}
read_db $::env(SCAN_TRACE_ODB)

set block [ord::get_db_block]
set chains 16
set stages_max 32

# ------------------------------------------------------------------------------
# Cells on a scan path
# ------------------------------------------------------------------------------

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm is${direction}Signal]} {
      lappend found $iterm
    }
  }
  return $found
}

# 0 for a buffer, 1 for an inverter, -1 for any other cell
proc inversion {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB|INV)} $master kind]} {
    return -1
  }
  if {[llength [signal_iterms $inst Input]] != 1 || [llength [signal_iterms $inst Output]] != 1} {
    return -1
  }
  return [expr {$kind eq "INV"}]
}

# Nets that carry scan_en at its own polarity, through the port buffer and
# the repair's buffer tree
set enabled [dict create]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "SCAN FAIL no scan_en net"
  exit 1
}
set frontier [list [list [$port getNet] 0]]
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net parity
    if {[dict exists $enabled [$net getName]]} {
      continue
    }
    dict set enabled [$net getName] $parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inverted [inversion $inst]
      set out [lindex [signal_iterms $inst Output] 0]
      if {$inverted >= 0 && [$out getNet] ne "NULL"} {
        lappend next [list [$out getNet] [expr {$parity ^ $inverted}]]
      }
    }
  }
  set frontier $next
}

# The output net of a cell that passes the shift path on from one input pin,
# with its inversion. The port gates pass it when their other input is
# scan_en.
proc pass_on {iterm} {
  global enabled
  set inst [$iterm getInst]
  set inverted [inversion $inst]
  if {$inverted < 0 && [string match AND2* [[$inst getMaster] getName]]} {
    foreach other [signal_iterms $inst Input] {
      if {$other ne $iterm} {
        set net [$other getNet]
        if {$net ne "NULL" && [dict exists $enabled [$net getName]]
            && [dict get $enabled [$net getName]] == 0} {
          set inverted 0
        }
      }
    }
  }
  if {$inverted < 0} {
    return {}
  }
  set out [lindex [signal_iterms $inst Output] 0]
  if {[$out getNet] eq "NULL"} {
    return {}
  }
  return [list [$out getNet] $inverted]
}

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

# Every SI pin and scan_out port reached from a net through buffers,
# inverters and port gates, each as {kind object inversions cells}
proc reach {start} {
  global stages_max
  set ends {}
  set seen [dict create]
  set frontier [list [list $start 0 0]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net parity cells
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
          lappend ends [list port [$bterm getName] $parity $cells]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend ends [list flop $inst $parity $cells]
          }
          continue
        }
        set step [pass_on $iterm]
        if {[llength $step] && $cells < $stages_max} {
          lassign $step out inverted
          lappend next [list $out [expr {$parity ^ $inverted}] [expr {$cells + 1}]]
        }
      }
    }
    set frontier $next
  }
  return $ends
}

proc describe {end} {
  lassign $end kind object
  return [expr {$kind eq "port" ? $object : "[$object getName]/SI"}]
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}

set chain_of [dict create]
set summary {}
set order {}
set broken 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "SCAN FAIL chain $chain broken: scan_in\[$chain\] has no net"
    incr broken
    continue
  }
  set net [$port getNet]
  set from "scan_in\[$chain\]"
  set members {}
  set inversions 0
  set link_cells 0
  set lines {}
  while 1 {
    set ends [reach $net]
    if {[llength $ends] != 1} {
      set names [join [lmap end [lrange $ends 0 3] {describe $end}] ", "]
      puts "SCAN FAIL chain $chain broken: $from reaches [llength $ends] SI pins or scan outputs[expr {[llength $ends] ? " ($names)" : ""}]"
      set members {}
      break
    }
    lassign [lindex $ends 0] kind object parity cells
    set inversions [expr {$inversions + $parity}]
    incr link_cells $cells
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        puts "SCAN FAIL chain $chain broken: $from reaches $object"
        set members {}
      }
      lappend lines [format "%2d %5d %s %d %d" $chain [llength $members] $object $parity $cells]
      break
    }
    set name [$object getName]
    if {[dict exists $chain_of $name]} {
      puts "SCAN FAIL chain $chain broken: $from reaches $name/SI, already in chain [dict get $chain_of $name]"
      set members {}
      break
    }
    dict set chain_of $name $chain
    lappend lines [format "%2d %5d %s %d %d" $chain [llength $members] $name $parity $cells]
    lappend members $name
    set out [lindex [signal_iterms $object Output] 0]
    if {[[$out getMTerm] getName] eq "QN"} {
      incr inversions
    }
    set net [$out getNet]
    set from $name
    if {$net eq "NULL"} {
      puts "SCAN FAIL chain $chain broken: $name has no output net"
      set members {}
      break
    }
  }
  lappend order {*}$lines
  if {![llength $members]} {
    incr broken
    continue
  }
  lappend summary [format "%2d %5d %s %s %d %d" $chain [llength $members] \
    [string map {\\ ""} [lindex $members 0]] [string map {\\ ""} [lindex $members end]] \
    $inversions $link_cells]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set channel [open $::env(SCAN_TRACE_ORDER) w]
puts $channel "# chain position flop_or_port inverted cells"
puts $channel [join $order \n]
close $channel

set channel [open $::env(SCAN_TRACE_RPT) w]
puts $channel "# chain length first last inversions cells"
puts $channel [join $summary \n]
close $channel

set left [expr {$flops - [dict size $chain_of]}]
if {$left} {
  puts "SCAN FAIL $left of $flops scan flops in no chain"
}
puts "traced [dict size $chain_of] of $flops scan flops in [expr {$chains - $broken}] of $chains chains"
exit [expr {$broken || $left}]
