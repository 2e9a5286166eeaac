# Global routing, timing repair and antennas

source [file dirname [info script]]/setup.tcl
open_stage 9_cts propagated

set_routing_layers -signal $route_layers -clock $route_layers
set_routing_adjustments

# Count the overflowed gcells that a congestion report lists. The router
# writes the report only when some gcell overflows, so a route that has
# just finished without one leaves no file.
proc overflow_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# Put three delay cells ahead of each PCI output enable. PCI outputs must
# hold for 2 ns after the clock at the pin, and at the fast corner the
# enable register, its tree and the pad give about 1.5 ns. Hold repair
# leaves the nets into the pads alone, so the cells go in here.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $pci_enable_delay_cell]
set delayed 0
foreach pad [$block getInsts] {
  if {![regexp {pci_} [$pad getName]] || ![regexp {^sg13g2_IOPadInOut} [[$pad getMaster] getName]]} {
    continue
  }
  set enable [$pad findITerm c2p_en]
  lassign [[[[$enable getNet] getFirstOutput] getInst] getLocation] x y
  for {set stage 0} {$stage < $pci_enable_delay_stages} {incr stage} {
    set name "pci_enable_delay_${delayed}_$stage"
    set cell [odb::dbInst_create $block $delay_master $name]
    set delayed_net [odb::dbNet_create $block "${name}_out"]
    set source [$enable getNet]
    $enable disconnect
    $enable connect $delayed_net
    [$cell findITerm A] connect $source
    [$cell findITerm X] connect $delayed_net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  incr delayed
}
detailed_placement
puts "PCI output enables delayed: $delayed"

# Route, then repair setup and hold on the routes' parasitics
file delete -force $build_dir/10_groute_first.rpt
global_route -congestion_report_file $build_dir/10_groute_first.rpt -allow_congestion
puts "overflowed gcells after the first route: [overflow_count $build_dir/10_groute_first.rpt]"
estimate_parasitics -global_routing
report_corners 10_groute_first
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Route again over the repaired cells, then protect long nets from antennas
file delete -force $build_dir/10_groute.rpt
global_route -congestion_report_file $build_dir/10_groute.rpt -allow_congestion
repair_antennas -ratio_margin $antenna_margin -iterations 5
check_placement
file delete -force $build_dir/10_groute.rpt
global_route -congestion_report_file $build_dir/10_groute.rpt -allow_congestion
set overflow [overflow_count $build_dir/10_groute.rpt]
puts "overflowed gcells: $overflow"

estimate_parasitics -global_routing
report_corners 10_groute

# Stop before the stage is saved, so that make cannot go on from it; keep
# the database under another name to look at the congestion
if {$overflow > $overflow_limit} {
  write_db $build_dir/10_groute_failed.odb
  error "global route leaves $overflow overflowed gcells, more than $overflow_limit, so detailed routing would not converge"
}
save_stage 10_groute
