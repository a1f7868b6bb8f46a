# ==============================================================================
# scan_cut_si.tcl    Damaged chain for the scan shift negative test
# ==============================================================================

# The chain is taken from the traced order of the intact database, so that
# the SI is found behind any hold or port buffer.
read_db $::env(SCAN_INPUT_ODB)
set block [ord::get_db_block]
set chain $::env(SCAN_CUT_CHAIN)

set members {}
set channel [open $::env(SCAN_CHAIN_ORDER)]
while {[gets $channel line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] line_chain position name
  if {$line_chain == $chain && ![string match scan_out* $name]} {
    lappend members $name
  }
}
close $channel
if {[llength $members] < 2} {
  error "chain $chain not found"
}

set victim [$block findInst [lindex $members [expr {[llength $members] / 2}]]]
[$victim findITerm SI] disconnect
puts "opened SI of [$victim getName] in chain $chain of [llength $members]"
write_db $::env(SCAN_OUTPUT_ODB)
