# ==============================================================================
# cell_census.tcl    Cell count by kind and tied flops
# ==============================================================================

if {![info exists ::env(CENSUS_ODB)] || ![file exists $::env(CENSUS_ODB)]} {
  puts "FAIL database: CENSUS_ODB names no file"
  exit 1
}
read_db $::env(CENSUS_ODB)

set block [ord::get_db_block]
set failures 0
set checks {}

proc result {ok name detail} {
  global failures checks
  if {$ok} {
    lappend checks "PASS $name: $detail"
  } else {
    lappend checks "FAIL $name: $detail"
    incr failures
  }
}

# ------------------------------------------------------------------------------
# Master function
# ------------------------------------------------------------------------------

# Cell family without drive and threshold
proc master_function {master} {
  if {[$master isBlock]} {
    return macro
  }
  set type [$master getType]
  if {![string match CORE* $type]} {
    return ""
  }
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} family
  regsub {x[0-9p]+f?$} $family {} family
  switch -regexp -- $family {
    {^FILLER}                                       { return filler }
    {^DECAP}                                        { return decap }
    {^TAPCELL}                                      { return tap }
    {^TIE(HI|LO)$}                                  { return tie }
    {^SDF}                                          { return scan_flop }
    {^(ASYNC_)?DFF}                                 { return plain_flop }
    {^ICG$}                                         { return clock_gate }
    {^(BUF|HB[1-4]|INV|CKINVDC)$}                   { return buffer }
    {^(AND|NAND|OR|NOR|XOR|XNOR)[2-5]$}             -
    {^(AO|OA|AOI|OAI)[0-9]+$}                       -
    {^(A2O1A1I|A2O1A1O1I|O2A1O1I|MAJ|MAJI|FA|HA)$}  { return gate }
  }
  switch -- $type {
    CORE_SPACER                 { return filler }
    CORE_WELLTAP                { return tap }
    CORE_TIEHIGH - CORE_TIELOW  { return tie }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Flow names
# ------------------------------------------------------------------------------

# Synthesis cells and RTL paths
proc synthesis_name {name} {
  return [expr {[regexp {^_[0-9]+_$} $name] || [string first . $name] >= 0}]
}

# Clock tree and SRAM hook-up
proc clock_name {name} {
  return [regexp {^(clkbuf_|clkload|delaybuf_|clock_hook_)} $name]
}

proc hold_name {name} {
  return [regexp {^hold(_extra_)?[0-9]+$} $name]
}

# Port, repair and split buffers. The resizer names its first load-splitting
# buffer "split", without a number (run r10).
proc repair_name {name} {
  return [expr {[regexp {^(input|output|wire|load_slew|max_cap|max_length|fanout|gain|place|rebuffer|split|clone|buffer)[0-9]+$} $name]
                || $name eq "split"
                || [regexp {_buffer[_0-9]*$} $name] || [regexp {_split[0-9]+$} $name]}]
}

proc scan_gate_name {name} {
  return [regexp {^scan_(in|out)_and_[0-9]+$} $name]
}

# ------------------------------------------------------------------------------
# Hold buffers at SRAM inputs
# ------------------------------------------------------------------------------

# A hold buffer counts at an SRAM input when a chain of hold buffers leads
# from it to an SRAM input pin.
set sram_hold [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      if {[master_function [$buffer getMaster]] ne "buffer" || ![hold_name [$buffer getName]]} {
        break
      }
      dict set sram_hold [$buffer getName] 1
      set input {}
      foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          set input [$pin getNet]
        }
      }
      if {$input eq ""} {
        break
      }
      set net $input
    }
  }
}

# ------------------------------------------------------------------------------
# Kinds
# ------------------------------------------------------------------------------

# Every rule is tried on every cell. A cell that two rules claim is counted
# twice and fails the total check.
proc kinds_of {inst} {
  global sram_hold
  set name [$inst getName]
  set function [master_function [$inst getMaster]]
  set kinds {}

  if {$function eq "gate" && ![repair_name $name] && ![scan_gate_name $name]} {
    lappend kinds logic
  }
  # A buffer that splits a net keeps the net's name, which may hold a dot.
  if {$function eq "buffer" && [synthesis_name $name]
      && ![clock_name $name] && ![hold_name $name] && ![repair_name $name]} {
    lappend kinds logic
  }
  if {$function in {scan_flop plain_flop clock_gate macro tie filler decap}} {
    lappend kinds $function
  }

  # Taps and end caps by name
  if {$function eq "tap"} {
    lappend kinds [expr {[string match PHY_EDGE_ROW_* $name] ? "endcap" : "tap"}]
  }
  if {$function eq "buffer" && [clock_name $name]} {
    lappend kinds clock_buffer
  }
  if {$function eq "buffer" && [hold_name $name]} {
    lappend kinds [expr {[dict exists $sram_hold $name] ? "sram_hold" : "hold"}]
  }
  if {$function eq "buffer" && [repair_name $name]} {
    lappend kinds repair_buffer
  }
  if {$function eq "gate" && [repair_name $name]} {
    lappend kinds repair_clone
  }
  if {$function eq "gate" && [scan_gate_name $name]} {
    lappend kinds scan_gate
  }
  return $kinds
}

set rows {
  logic          "Logic"
  scan_flop      "Flip-flops, scan"
  plain_flop     "Flip-flops, plain"
  clock_buffer   "Clock tree buffers"
  clock_gate     "Clock gates"
  sram_hold      "Hold buffers, SRAM inputs"
  hold           "Hold buffers, other"
  repair_buffer  "Repair buffers"
  repair_clone   "Repair clones"
  scan_gate      "Scan port gates"
  tie            "Tie cells"
  tap            "Tap cells"
  endcap         "End caps"
  filler         "Fillers"
  decap          "Decaps"
  macro          "Macros (SRAM)"
}

# Count by kind
set counts [dict create]
foreach {kind label} $rows {
  dict set counts $kind 0
}
set unclassified {}
set overlaps {}
set instances [$block getInsts]
foreach inst $instances {
  set kinds [kinds_of $inst]
  foreach kind $kinds {
    dict incr counts $kind
  }
  if {![llength $kinds]} {
    lappend unclassified "[$inst getName] ([[$inst getMaster] getName])"
  } elseif {[llength $kinds] > 1} {
    lappend overlaps "[$inst getName] ([join $kinds { and }])"
  }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set total [tcl::mathop::+ {*}[dict values $counts]]
set lines [list [format "Cell census of %s" [file tail $::env(CENSUS_ODB)]] ""]
lappend lines [format "%-28s %8s" Kind Cells]
lappend lines [format "%-28s %8s" [string repeat - 28] [string repeat - 8]]
foreach {kind label} $rows {
  lappend lines [format "%-28s %8d" $label [dict get $counts $kind]]
}
lappend lines [format "%-28s %8s" [string repeat - 28] [string repeat - 8]]
lappend lines [format "%-28s %8d" Total $total]
lappend lines [format "%-28s %8d" "Instances in the database" [llength $instances]]

# ------------------------------------------------------------------------------
# Tied flops
# ------------------------------------------------------------------------------

# Constant level behind a pin
proc constant_source {iterm} {
  set invert 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    switch -- [$net getSigType] {
      POWER   { return [list [expr {$invert ? "low" : "high"}] "net [$net getName]"] }
      GROUND  { return [list [expr {$invert ? "high" : "low"}] "net [$net getName]"] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[master_function [$inst getMaster]] eq "tie"} {
      set level [expr {[string match TIEHI* $master] ? 1 : 0}]
      return [list [expr {$level ^ $invert ? "high" : "low"}] "[$inst getName] $master"]
    }
    if {[master_function [$inst getMaster]] ne "buffer"} {
      return {}
    }
    if {[regexp {^(CK)?INV} $master]} {
      set invert [expr {!$invert}]
    }
    set net NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  return {}
}

# Constant D and SI pins
set tied {}
foreach inst $instances {
  if {[master_function [$inst getMaster]] ni {scan_flop plain_flop}} {
    continue
  }
  foreach pin_name {D SI} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set source [constant_source $iterm]
    if {[llength $source]} {
      lappend tied [string map {\\ ""} [format "%-56s %-4s %s" "[$inst getName]/$pin_name" {*}$source]]
    }
  }
}

lappend lines "" "Flip-flops with a constant D or SI input: [llength $tied]"
if {[llength $tied]} {
  foreach line [lsort -dictionary $tied] {
    lappend lines "  $line"
  }
} else {
  lappend lines "  none"
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

result [expr {![llength $unclassified]}] unclassified \
  [string trim "[llength $unclassified] cells of no kind [join [lrange $unclassified 0 4] {, }]"]
result [expr {![llength $overlaps]}] overlaps \
  [string trim "[llength $overlaps] cells of more than one kind [join [lrange $overlaps 0 4] {, }]"]
result [expr {$total == [llength $instances]}] kinds_total \
  "kinds add up to $total of [llength $instances] instances"

lappend lines "" {*}$checks
if {$failures} {
  lappend lines "cell_census: $failures failed"
} else {
  lappend lines "cell_census: all passed"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [join $lines \n]
if {[info exists ::env(CENSUS_RPT)] && $::env(CENSUS_RPT) ne ""} {
  set channel [open $::env(CENSUS_RPT) w]
  puts $channel [join $lines \n]
  close $channel
  puts "wrote $::env(CENSUS_RPT)"
}
if {$failures} {
  exit 1
}
