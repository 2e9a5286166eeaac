# Chip abstract against the pad table

read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
read_lef $::env(CHECK_LEF)
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set chip [$db findMaster zillah_chip]
if {$chip eq "NULL"} {
  puts "check_lef_pins: FAIL, $::env(CHECK_LEF) has no zillah_chip"
  exit 1
}
set half [expr {[[$db findMaster bondpad_70x70] getWidth] / 2}]
puts "check_lef_pins: [llength [$chip getMTerms]] pins in $::env(CHECK_LEF), bond pads of [expr {2.0 * $half / $dbu}] um"

# Read the bond pad centres of each net
set table [open $::env(CHECK_PADS)]
gets $table header
if {$header ne "edge,slot,net,kind,pad,cell,bond_x_um,bond_y_um"} {
  puts "check_lef_pins: FAIL, unexpected columns in $::env(CHECK_PADS): $header"
  exit 1
}
set bonds [dict create]
set rows 0
while {[gets $table line] >= 0} {
  lassign [split $line ,] edge slot net kind pad cell x y
  dict lappend bonds $net [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $kind]
  incr rows
}
close $table
puts "check_lef_pins: $rows pads on [dict size $bonds] nets in $::env(CHECK_PADS)"

# Hold every pin shape to a bond pad of its own net, and every bond pad to a pin
set faults {}
set shapes 0
foreach mterm [$chip getMTerms] {
  set name [$mterm getName]
  if {![dict exists $bonds $name]} {
    lappend faults "pin $name has no pad in the table"
    continue
  }
  set centres [dict get $bonds $name]
  if {[$mterm getSigType] ni {POWER GROUND} && [llength $centres] != 1} {
    lappend faults "signal pin $name is on [llength $centres] pads in the table"
  }
  set covered {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set inside 0
      foreach centre $centres {
        lassign $centre x y
        if {[$box xMin] >= $x - $half && [$box xMax] <= $x + $half && [$box yMin] >= $y - $half && [$box yMax] <= $y + $half} {
          set inside 1
          lappend covered $centre
        }
      }
      if {!$inside} {
        lappend faults [format "pin %s shape (%.3f %.3f %.3f %.3f) lies on no bond pad of the table" $name \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  foreach centre $centres {
    if {$centre ni $covered} {
      lassign $centre x y
      lappend faults [format "pad of %s at (%.3f %.3f) has no pin shape in the abstract" $name \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  dict unset bonds $name
}
foreach net [dict keys $bonds] {
  lappend faults "net $net of the table has no pin in the abstract"
}

foreach fault [lrange $faults 0 19] {
  puts "check_lef_pins: $fault"
}
if {[llength $faults]} {
  puts "check_lef_pins: FAIL, [llength $faults] faults over $shapes pin shapes"
  exit 1
}
puts "check_lef_pins: PASS, [llength [$chip getMTerms]] pins in $shapes shapes, each on a bond pad of its net, and every pad pinned"
