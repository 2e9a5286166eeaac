# Scan enable tied low on chain 2
# This is a deliberate bad input: the scan shift simulation must fail on it.

set block [ord::get_db_block]
set db [ord::get_db]

# Find the register halfway along chain 2 in the stitching's chain file
set chain_file [open [file dirname $::env(PLACED_DEF)]/scan_chains.txt]
set members {}
while {[gets $chain_file line] >= 0} {
  if {[regexp {^2 (\S+)} $line -> name]} {
    lappend members $name
  }
}
close $chain_file
if {[llength $members] == 0} {
  error "no chain 2 in the chain file"
}
set victim [$block findInst [lindex $members [expr {[llength $members] / 2}]]]
if {$victim eq "NULL"} {
  error "chain 2 register [lindex $members [expr {[llength $members] / 2}]] is not in the layout"
}

# Tie its scan enable low with a cell of its own
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_bad_tie]
set tie_net [odb::dbNet_create $block scan_bad_tie_net]
[$tie findITerm L_LO] connect $tie_net
set enable [$victim findITerm SCE]
$enable disconnect
$enable connect $tie_net
puts "scan_enable_tied_low: SCE of [$victim getName] tied low"
