# Core grid cut from its supply pads, for the IR check
# This is a deliberate bad input: the check must fail on it.

source [file join [file dirname [info script]] ../../scripts/chip_views.tcl]

# Read the routed chip
puts "ir_cut_pads: reading $::env(ROUTED_DEF)"
read_chip_lefs
read_def $::env(ROUTED_DEF)
set block [ord::get_db_block]

# Collect the pad ring's cells
set pads {}
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    lappend pads [$inst getBBox]
  }
}

# Remove every VDD wire that reaches into the pad ring, so that the core
# ring keeps its straps but no longer touches a pad
set net [$block findNet VDD]
set removed 0
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    foreach pad $pads {
      if {[$box xMax] > [$pad xMin] && [$box xMin] < [$pad xMax] && [$box yMax] > [$pad yMin] && [$box yMin] < [$pad yMax]} {
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }
}
puts "ir_cut_pads: removed $removed VDD wires over [llength $pads] pad cells"
if {$removed == 0} {
  puts "ir_cut_pads: no VDD wire reaches the pad ring"
  exit 1
}
write_def $::env(CASE_DEF)
puts "ir_cut_pads: wrote $::env(CASE_DEF)"
