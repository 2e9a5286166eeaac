# Trial core clock tree

source [file dirname [info script]]/setup.tcl
open_stage 8_detail

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set_routing_layers -signal $route_layers -clock $route_layers

# Run a trunk from the pad along the south band and up the macro-free column
set pad_net [pad_net core_clk p2c]
set trunk_points {{150 50} {942 50} {942 480} {942 860}}
set trunk_master [$db findMaster sg13g2_buf_16]
set loads {}
foreach iterm [$pad_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set driver_net $pad_net
set trunk_nets {}
set index 0
foreach point $trunk_points {
  lassign $point x y
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$index]
  set net [odb::dbNet_create $block clock_trunk_${index}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {[$core xMin] + round($x * $dbu)}] [expr {[$core yMin] + round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend trunk_nets $net
  set driver_net $net
  incr index
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $driver_net
}
puts "trunk: [llength $trunk_points] buffers, [llength $loads] loads moved to its tap"

# Route the trunk at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Copy the inverter of the falling-edge capture registers out to each register.
# One inverter drives registers spread along the whole SDRAM pad band, and its
# net is not balanced with the tree, which put those registers 0.7 ns late.
repair_clock_inverters

# Build the tree below the tap and balance it through the gates and inverters
lassign [clock_fanout $driver_net] tree_nets sinks
puts "clock nets below the tap: [llength $tree_nets], sinks: [llength $sinks]"
clock_tree_synthesis -clk_nets [list [$driver_net getName]] -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.3

set_propagated_clock [all_clocks]
detailed_placement
check_placement

# Route for wires that go round the macros, then time the tree
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion
estimate_parasitics -global_routing

# Measure insertion and skew over every register and SRAM clock pin of core_clk
lassign [clock_fanout $pad_net] tree_nets sinks
set period [get_property [get_clocks core_clk] period]
set earliest 1e9
set latest -1e9
set first {}
set last {}
set table [open $build_dir/9_cts_trial_latency.txt w]
foreach iterm $sinks {
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $pin_name]
  if {$pin eq {} || [[$iterm getMTerm] getName] ni {CLK GATE_N A_CLK A_BIST_CLK}} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[lindex [clock_source $iterm] 1]} {
    set arrival [expr {$arrival - $period / 2.0}]
  }
  puts $table [format "%8.3f %s" $arrival $pin_name]
  if {$arrival < $earliest} {
    set earliest $arrival
    set first $pin_name
  }
  if {$arrival > $latest} {
    set latest $arrival
    set last $pin_name
  }
}
close $table
puts [format "core_clk insertion delay from the pad: %.3f ns (at %s)" $latest $last]
puts [format "core_clk earliest sink: %.3f ns (at %s)" $earliest $first]
puts [format "core_clk skew over registers and SRAM clock pins: %.3f ns" [expr {$latest - $earliest}]]
report_clock_latency -clock core_clk

save_stage 9_cts_trial
