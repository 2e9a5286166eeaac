# Clock trees and timing repair

source [file dirname [info script]]/setup.tcl
open_stage 8_detail

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set_routing_layers -signal $route_layers -clock $route_layers

# Report where placement left the sd_clk toggle register, which global
# placement holds in front of its pad among the SDRAM pad registers
foreach inst [$block getInsts] {
  if {[regexp {u_sdram_io[./]sd_clk_toggle} [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts [format "sd_clk toggle register at (%.2f, %.2f) um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# Copy the inverter of the falling-edge capture registers out to each register.
# One inverter would drive registers along the whole SDRAM band on a net
# that the tree does not balance.
repair_clock_inverters

# Build both trees from their pads, through the clock gates and inverters,
# so that gated branches are balanced with the rest. A trunk of our own
# with the tree built below its tap left the nets behind the 117 gates
# unbuffered (8.7 ns slew) or unbalanced (1.3 ns skew).
set core_net [pad_net core_clk p2c]
set pci_net [pad_net pci_clk p2c]
foreach {name net} [list core_clk $core_net pci_clk $pci_net] {
  lassign [clock_fanout $net] tree_nets sinks
  puts "$name: [llength $tree_nets] clock nets, [llength $sinks] sinks below [$net getName]"
}
# Ask for the clock of the falling-edge sinks (the capture registers and
# the scan lockup latch behind them) early, by fall_sink_lead. Their edge
# passes the core_clk pad about 0.6 ns later than the rising one, and skew
# is judged over both edges, each against its own ideal time. The tree
# builder of the make include builds pin latencies as skew when its
# options ask for it.
if {![info exists ::pnr_cts_options]} {
  set ::pnr_cts_options {}
}
set fall_sinks [concat [get_pins -hierarchical {u_core.u_sdram_io.fall_beat*/CLK}] [get_pins {scan_lockup_*/GATE_N}]]
set_clock_latency -$fall_sink_lead $fall_sinks
clock_tree_synthesis {*}$::pnr_cts_options -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -apply_ndr root_only

# Route the trunk, the top levels of the core tree that every sink shares,
# at double width and spacing. Widening every long net of the tree instead
# raised the skew from 0.47 to 0.65 ns, because the builder had balanced
# the lower levels with default wires.
create_ndr -name clock_trunk -width *2 -spacing *2
set level_nets [list $core_net]
set trunk_nets 0
for {set level 0} {$level < $clock_trunk_levels} {incr level} {
  set next {}
  foreach net $level_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
  }
  set level_nets $next
}
puts "core_clk trunk: $trunk_nets nets in $clock_trunk_levels levels at double width and spacing"

# Time the tree from here on, with the constraints read as after a tree
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
set_timing_parasitics
detailed_placement
check_placement

# Measure the trees on global routes
set_routing_adjustments
global_route -allow_congestion
estimate_parasitics -global_routing
measure_clock core_clk $build_dir/9_cts_core_clk.txt
measure_clock pci_clk $build_dir/9_cts_pci_clk.txt
report_clock_latency -clock core_clk
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at both corners with margin for the SRAM inputs
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_corners 9_cts

save_stage 9_cts
