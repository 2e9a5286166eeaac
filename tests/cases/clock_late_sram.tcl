# Late SRAM clock for the clock check
# This is a deliberate bad input: the check must fail on it.

source [file join [file dirname [info script]] ../../scripts/chip_views.tcl]

# Read the routed chip
puts "clock_late_sram: reading $::env(ROUTED_DEF)"
read_chip_lefs
read_def $::env(ROUTED_DEF)
set block [ord::get_db_block]

# Take the first SRAM by name, whose clock comes through its clock gate
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $srams} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] == 0} {
  puts "clock_late_sram: no SRAM in the layout"
  exit 1
}
set macro [$block findInst [lindex [lsort $macros] 0]]
set clock_pin [$macro findITerm A_CLK]
set net [$clock_pin getNet]
if {$net eq "NULL"} {
  puts "clock_late_sram: A_CLK of [$macro getName] is not connected"
  exit 1
}

# Put a chain of delay cells between the gated clock and A_CLK alone, so
# that this one SRAM is clocked about 14 ns later at the slow corner. CI
# runs the case on the placed chip, whose clock nets have no tree yet and
# spread the sinks over 6 ns, and the SRAM must still be the latest sink.
set stages 24
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$macro getLocation] x y
$clock_pin disconnect
for {set stage 0} {$stage < $stages} {incr stage} {
  set cell [odb::dbInst_create $block $master clock_late_sram_$stage]
  set out [odb::dbNet_create $block clock_late_sram_${stage}_out]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net $out
}
$clock_pin connect $net
puts "clock_late_sram: [$macro getName]/A_CLK behind $stages delay cells"
write_def $::env(CASE_DEF)
puts "clock_late_sram: wrote $::env(CASE_DEF)"
