# ==============================================================================
# scan_reorder.tcl    Reordered and inverted chains for the chain trace
# ==============================================================================

# Two neighbours in one chain change places, and one SI in another chain
# gets an inverter. Both chains still shift, so only the trace can tell.
read_db $::env(SCAN_INPUT_ODB)
set block [ord::get_db_block]

set order [dict create]
set channel [open $::env(SCAN_CHAIN_ORDER)]
while {[gets $channel line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] chain position name
  if {![string match scan_out* $name]} {
    dict lappend order $chain $name
  }
}
close $channel

proc middle {chain offset} {
  global block order
  set members [dict get $order $chain]
  return [$block findInst [lindex $members [expr {[llength $members] / 2 + $offset}]]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

# Swap
set swap_chain $::env(SCAN_SWAP_CHAIN)
set first  [middle $swap_chain 0]
set second [middle $swap_chain 1]
set after  [middle $swap_chain 2]
set into_first [[$first findITerm SI] getNet]
foreach {inst net} [list $second $into_first $first [output_net $second] $after [output_net $first]] {
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $net
}
puts "swapped [$first getName] and [$second getName] in chain $swap_chain"

# Inverter
set invert_chain $::env(SCAN_INVERT_CHAIN)
set victim [middle $invert_chain 0]
set si [$victim findITerm SI]
set feed [$si getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] scan_reorder_inverter]
set inverted [odb::dbNet_create $block scan_reorder_inverted]
[$inverter findITerm A] connect $feed
[$inverter findITerm Y] connect $inverted
$si disconnect
$si connect $inverted
$inverter setLocation {*}[$victim getLocation]
$inverter setPlacementStatus PLACED
puts "inverted SI of [$victim getName] in chain $invert_chain"

write_db $::env(SCAN_OUTPUT_ODB)
