# Libraries, views and parasitics

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set pdk_refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build_dir build/pnr
if {[info exists ::env(PNR_BUILD)]} {
  set build_dir $::env(PNR_BUILD)
}

set lef_files [list \
  $pdk_refs/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $pdk_refs/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $pdk_refs/sg13g2_io/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
foreach master $sram_masters {
  lappend lef_files $pdk_refs/sg13g2_sram/lef/$master.lef
}

# Read the timing views that sign-off reads: the platform's copy of a view
# where it has one, else the kit's. The kit's cell views are a later
# revision, and timed the 1.0 chip 0.11 ns slower than sign-off.
proc view_file {kit_folder name} {
  set platform_copy $::platform_dir/lib/$name
  if {[file exists $platform_copy]} {
    return $platform_copy
  }
  return $::pdk_refs/$kit_folder/lib/$name
}

foreach {view_corner cells pads srams} {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
  typ typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C
} {
  set corner_libs($view_corner) [list [view_file sg13g2_stdcell sg13g2_stdcell_$cells.lib] \
    $pdk_refs/sg13g2_io/lib/sg13g2_io_$pads.lib]
  foreach master $sram_masters {
    lappend corner_libs($view_corner) [view_file sg13g2_sram ${master}_$srams.lib]
  }
}

# Read timing views, slow corner first
proc read_timing_views {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Open the database of an earlier stage. Once the trees stand, the
# constraints see clock_tree_built and the clocks propagate.
proc open_stage {name {clocks ideal}} {
  read_timing_views
  read_db $::build_dir/$name.odb
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(PNR_SDC)
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  set_timing_parasitics
  source_router_options
}

# Source the router's own options that the make include names
proc source_router_options {} {
  if {[info exists ::env(PNR_OPTIONS)] && $::env(PNR_OPTIONS) ne ""} {
    source $::env(PNR_OPTIONS)
  }
}

# Set wire values and the cells kept out of optimization
proc set_timing_parasitics {} {
  source $::flow_dir/parasitics.tcl
  set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# Write the database and the DEF of a stage, with the supply pins of the
# cells that the stage added joined to their nets
proc save_stage {name} {
  global_connect
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  puts "saved stage $name"
}

# Return the pad instance on a port
proc port_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no pad on port $port"
}

# Return the net on a pad's core-side pin
proc pad_net {port pin} {
  set net [[[port_pad $port] findITerm $pin] getNet]
  if {$net == "NULL"} {
    error "pad of $port has nothing on $pin"
  }
  return $net
}

# Trace a clock pin back through buffers, inverters and clock gates to its pad
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net == "NULL"} {
      return {}
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return [list [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName] $inverted]
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      error "clock of [[$iterm getInst] getName] passes $master [$inst getName]"
    }
  }
  error "clock of [[$iterm getInst] getName] is too deep"
}

# Find a net by a name pattern
proc find_net {pattern} {
  foreach net [[ord::get_db_block] getNets] {
    if {[string match $pattern [$net getName]]} {
      return $net
    }
  }
  return {}
}

# Walk a clock forward from a net, returning its nets and its sink pins
proc clock_fanout {root} {
  set nets [list $root]
  set sinks {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master] || ([string match sg13g2_*lgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $nets $sinks]
}

# Measure a clock's insertion and skew at the slow corner over every register
# and SRAM clock pin, each against its own edge, and write the arrivals
proc measure_clock {port table_file} {
  lassign [clock_fanout [pad_net $port p2c]] tree_nets sinks
  set period [get_property [get_clocks $port] period]
  set table [open $table_file w]
  set figures {}
  foreach edge {rise fall} {
    dict set figures $edge [list 1e9 {} -1e9 {} 0]
  }
  foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] ni {CLK GATE_N A_CLK A_BIST_CLK}} {
      continue
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $pin_name]
    if {$pin eq {}} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set edge rise
    if {[lindex [clock_source $iterm] 1]} {
      set arrival [expr {$arrival - $period / 2.0}]
      set edge fall
    }
    puts $table [format "%8.3f %s %s" $arrival $edge $pin_name]
    lassign [dict get $figures $edge] earliest first latest last count
    if {$arrival < $earliest} {
      set earliest $arrival
      set first $pin_name
    }
    if {$arrival > $latest} {
      set latest $arrival
      set last $pin_name
    }
    dict set figures $edge [list $earliest $first $latest $last [incr count]]
  }
  close $table
  # Count insertion from the pad as well as from the clock source, which
  # holds the board driver of the constraints in front of the pad
  set pad_pin [get_pins "[[port_pad $port] getName]/pad"]
  set pad_arrival(rise) [get_property $pad_pin arrival_max_rise]
  set pad_arrival(fall) [expr {[get_property $pad_pin arrival_max_fall] - $period / 2.0}]
  foreach edge {rise fall} {
    lassign [dict get $figures $edge] earliest first latest last count
    if {$count == 0} {
      continue
    }
    puts [format "%s %s edge: %d sinks, insertion %.3f ns from the pad, %.3f ns from the source (at %s), earliest %.3f ns (at %s), skew %.3f ns" \
      $port $edge $count [expr {$latest - $pad_arrival($edge)}] $latest $last $earliest $first [expr {$latest - $earliest}]]
  }
  return $figures
}

# Return the worst slack in ns at one corner, max for setup or min for hold
proc worst_slack_at {corner delay} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Print setup and hold by corner, and setup between registers alone,
# which the pad paths of the board's driver would otherwise hide
proc report_corners {stage} {
  foreach corner {slow fast} {
    puts [format "%s %s: worst setup %.3f ns, worst hold %.3f ns" $stage $corner \
      [worst_slack_at $corner max] [worst_slack_at $corner min]]
  }
  set paths [find_timing_paths -from [all_registers] -to [all_registers] -path_delay max -corner slow -sort_by_slack]
  if {[llength $paths]} {
    puts [format "%s slow: worst setup between registers %.3f ns" $stage [get_property [lindex $paths 0] slack]]
  }
  report_tns
}

# Return the worst slack between registers at one corner and the number of
# ends under a margin. The scan lockup latch borrows time and always reads
# zero slack, so it is left out.
proc register_slack {corner delay margin} {
  set ends {}
  foreach pin [all_registers -data_pins] {
    if {![string match scan_lockup_* [get_full_name $pin]]} {
      lappend ends $pin
    }
  }
  set worst 1e9
  set failing 0
  foreach path [find_timing_paths -from [all_registers -clock_pins] -to $ends -path_delay $delay -corner $corner \
    -sort_by_slack -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < $margin} {
      incr failing
    }
  }
  return [list $worst $failing]
}

# Return the pad inputs and outputs that carry data, without the clocks
proc pad_ports {} {
  return [list [delete_from_list [all_inputs] [get_ports {core_clk pci_clk}]] \
    [delete_from_list [all_outputs] [get_ports sd_clk]]]
}

# Return the number of ends at one corner with negative slack on paths
# from the pad inputs or to the pad outputs
proc pad_failures {corner delay} {
  set count 0
  foreach direction {-from -to} ports [pad_ports] {
    incr count [llength [find_timing_paths $direction $ports -path_delay $delay -corner $corner \
      -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]]
  }
  return $count
}

# Derate the routing layers for global routing
proc set_routing_adjustments {} {
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
