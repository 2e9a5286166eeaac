# Electrical repair and detailed placement

source [file dirname [info script]]/setup.tcl
open_stage 7_stitch

set_routing_layers -signal $route_layers -clock $route_layers
estimate_parasitics -placement

# Repair slew, load and fanout, which also builds the scan enable's buffer tree
repair_design

# Check that no driver carries the whole scan enable
set scan_flops 0
set widest 0
foreach inst [[ord::get_db_block] getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce ne "NULL" && $sce ne ""} {
    incr scan_flops
  }
}
foreach net [[ord::get_db_block] getNets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      incr loads
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "scan enable: $scan_flops scan flops, at most $widest on one buffer net"

# Repair setup on placement wires, with the clocks still ideal
repair_timing -setup -setup_margin $setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose

# Route globally for the congestion map and the overflow count
set_routing_adjustments
global_route -congestion_report_file $build_dir/8_detail_congestion.rpt -allow_congestion -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 8_detail
