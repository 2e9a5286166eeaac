# Cut clock tree for the clock check
# This is a deliberate bad input: the check must fail on it.

source [file join [file dirname [info script]] ../../scripts/chip_views.tcl]

# Read the routed chip
puts "clock_cut_tree: reading $::env(ROUTED_DEF)"
read_chip_lefs
read_def $::env(ROUTED_DEF)
set block [ord::get_db_block]

# Walk back from the first SRAM by name, through its clock gate, to the
# stage that drives the gate
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $srams} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] == 0} {
  puts "clock_cut_tree: no SRAM in the layout"
  exit 1
}
set macro [$block findInst [lindex [lsort $macros] 0]]
set net [[$macro findITerm A_CLK] getNet]
while {1} {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq {}} {
    puts "clock_cut_tree: [$net getName] has no driver in the layout"
    exit 1
  }
  set master [[[$driver getInst] getMaster] getName]
  if {![string match sg13g2_*lgcp_* $master]} {
    break
  }
  set net [[[$driver getInst] findITerm CLK] getNet]
}

# Take the stage's output off its net, so that every sink on it loses the clock
set sinks [expr {[llength [$net getITerms]] - 1}]
puts "clock_cut_tree: cutting [[$driver getInst] getName] ($master) from [$net getName], $sinks sinks behind it"
$driver disconnect
write_def $::env(CASE_DEF)
puts "clock_cut_tree: wrote $::env(CASE_DEF)"
