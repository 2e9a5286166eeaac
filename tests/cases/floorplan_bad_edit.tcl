# Spoiled placement for the floorplan check
# This is a deliberate bad input: the check must fail on it.

set block [ord::get_db_block]

# Turn an I-cache way so that its pins face the back of the tag SRAM
foreach inst [$block getInsts] {
  if {[string match *icache?u_way0?u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

# Swap the PCI clock pad with its neighbour
set first [port_pad pci_clk]
set second [port_pad {pci_ad[31]}]
set first_location [$first getLocation]
set second_location [$second getLocation]
foreach pad [list $first $second] {
  $pad setPlacementStatus PLACED
}
$first setLocation {*}$second_location
$second setLocation {*}$first_location

# Drop one cell into the keep-out of a buffer bank
foreach inst [$block getInsts] {
  if {[regexp {bank.?.?0.?.?[./]u_(bank[./]u_)?macro$} [$inst getName]]} {
    set box [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMin] + 2000}] [expr {[$box yMax] + 2000}]
    break
  }
}

# Break a scan chain at its third flop
set net [pad_net {pci_ad[2]} p2c]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set flop [$iterm getInst]
  }
}
for {set step 0} {$step < 2} {incr step} {
  set q [[$flop findITerm Q] getNet]
  foreach iterm [$q getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set flop [$iterm getInst]
    }
  }
}
[$flop findITerm SCD] disconnect
