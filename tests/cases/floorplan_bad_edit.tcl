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

# Break a scan chain between two flops
set broken 0
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$broken || $scd eq "NULL" || $scd eq "" || [$scd getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$scd getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} {
      $scd disconnect
      set broken 1
      break
    }
  }
}

# Push a D-cache way half off the core edge
foreach inst [$block getInsts] {
  if {[string match *dcache?u_way0?u_macro [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[[$block getCoreArea] xMin] - 5000}] $y
    $inst setPlacementStatus FIRM
  }
}

# Take one cell off its ground net
foreach inst [$block getInsts] {
  if {[string match sg13g2_nand2_1 [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
        $iterm disconnect
      }
    }
    break
  }
}
