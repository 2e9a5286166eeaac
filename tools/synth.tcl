# Zillah-HBMC chip synthesis

# Words: the build folder, the SDC, then the RTL files in design.json order.
set build [lindex $argv 0]
set sdc [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 4

# Read the slow corner, standard cells first for the units and the SRAMs last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Bar pads, clock gates, scan flops, hold and layout cells from inference
set_dont_use {
  sg13g2_IOPad*
  sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_sdf*
  sg13g2_dlygate*
  sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn* sg13g2_einvn*
  sg13g2_sighold sg13g2_antennanp
  sg13g2_fill* sg13g2_decap*
  sg13g2_dfrbp_2
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every RTL register under its own name, so that sign-off's RTL check pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group cells by unit in the flat netlist
set_keep_hierarchy -all -across

read_rtl -top zillah_chip $rtl_files
link_design zillah_chip
read_sdc $sdc

# Cut the path from an inout port's input side to its output side, which
# synthesis times through the port net and layout never sees. No pad logic
# joins two bidirectional ports without a register, so one exception serves.
set inout_ports [get_ports -filter "direction == bidirect" *]
set_false_path -from $inout_ports -to $inout_ports

# Cut the loop from a bidirectional pad's drive back to its own receiver,
# which synthesis times and the sign-off timer does not
set inout_pads [get_cells -filter "ref_name =~ sg13g2_IOPadInOut*" *]
set pad_drive [get_pins -of_objects $inout_pads -filter "direction == input"]
set pad_receive [get_pins -of_objects $inout_pads -filter "direction == output"]
set_false_path -through $pad_drive -through $pad_receive

# Cut the paths that only test_mode opens. Synthesis cuts paths at a case
# analysis pin but carries no constant through the logic behind it, so the
# test multiplexers at the PCI pads would look like crossings here.
set pci_pads [get_ports {pci_ad[*] pci_cbe_n[*] pci_par pci_frame_n pci_irdy_n pci_trdy_n pci_devsel_n pci_stop_n pci_perr_n pci_gnt_n[*]}]
set_false_path -from [get_clocks core_clk] -to $pci_pads
set_false_path -from [get_clocks pci_clk] -through [get_ports {pci_req_n[*]}] -to [get_clocks core_clk]

# Keep the scan nets that layout reconnects: the enable, the chain inputs and
# the tied chain outputs, which must each stay a net of its own tie cell.
# Only the core's names are kept, since a second kept name for one net drops both.
set scan_nets [get_nets -quiet -hierarchical -filter "full_name =~ u_core/scan_*" *]
if {[llength $scan_nets]} {
  set_dont_touch $scan_nets
}

# Keep every pad of the ring, read or not, and every clock gate, also one that is always enabled
set pads [get_cells -quiet -filter "ref_name =~ sg13g2_IOPad*" *]
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set_dont_touch $pads
set_dont_touch $clock_gates
set linked [dict create pads [llength $pads] clock_gates [llength $clock_gates]]

synthesize -effort medium

# Write the flat netlist, with each cell named under its unit
write_netlist -flat -paths $build/zillah_chip.v
report_results > $build/results.rpt
report_cell_usage -flat > $build/cells.rpt
report_checks -path_count 10 > $build/paths.rpt
report_checks -to [all_registers -clock core_clk -data_pins] -path_count 10 > $build/paths_core.rpt
report_estimate > $build/estimate.rpt
write_register_record -flat $build/registers.tsv

# Count cells by unit, with flops, buffers and inverters
set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
set counts {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set path [split $name /]
  if {[llength $path] < 2} {
    set unit chip
  } elseif {[llength $path] < 3} {
    set unit core
  } else {
    set unit [lindex $path 1]
  }
  set kind other
  set master [get_property $cell liberty_cell]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    set kind macros
  } elseif {[dict exists $registers $name]} {
    set kind flops
  } elseif {[get_property $master is_buffer]} {
    set kind buffers
  } elseif {[get_property $master is_inverter]} {
    set kind inverters
  } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
    set kind ties
  } elseif {[string match sg13g2_IOPad* [get_property $cell ref_name]]} {
    set kind pads
  }
  foreach group [list $unit all] {
    dict incr counts $group,total
    dict incr counts $group,$kind
    if {$kind ni {pads macros}} {
      dict incr counts $group,cells
    }
  }
}
set kinds {total cells flops buffers inverters ties pads macros}
set units [lsort -unique [lmap key [dict keys $counts] { lindex [split $key ,] 0 }]]
set report [open $build/units.rpt w]
puts $report [format "%-14s %8s %8s %8s %8s %8s %8s %8s %8s" unit {*}$kinds]
foreach unit [concat [lsearch -all -inline -not $units all] all] {
  set row [lmap kind $kinds { expr {[dict exists $counts $unit,$kind] ? [dict get $counts $unit,$kind] : 0} }]
  puts $report [format "%-14s %8d %8d %8d %8d %8d %8d %8d %8d" $unit {*}$row]
}
close $report

# Summarize setup slack by capturing clock, at registers and at the ports it times
proc worst_of {pins} {
  set worst {1e30 none}
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  return $worst
}
proc slack_text {worst} {
  if {[lindex $worst 0] > 1e29} {
    return untimed
  }
  return [format "%.3f at %s" {*}$worst]
}
set pci_ports [get_ports {pci_ad* pci_cbe_n* pci_par pci_frame_n pci_irdy_n pci_trdy_n pci_devsel_n pci_stop_n pci_perr_n pci_gnt_n*}]
set sd_ports [get_ports {sd_ras_n sd_cas_n sd_we_n sd_ba* sd_a* sd_dqm* sd_dq*}]
set report [open $build/timing.rpt w]
foreach {clock ports} [list core_clk {} pci_clk $pci_ports sd_clk $sd_ports] {
  puts $report "$clock registers [slack_text [worst_of [all_registers -clock $clock -data_pins]]]"
  puts $report "$clock ports [slack_text [worst_of $ports]]"
}
puts $report "worst [format %.3f [worst_slack -max]] total [format %.3f [total_negative_slack -max]]"
close $report

# Check the structure that layout needs: the scan enable and the chain
# inputs under their own names, and behind each scan output pad a tie cell
# of its own, which layout replaces by the chain's last flop
set report [open $build/scan.rpt w]
set faults 0
foreach name [concat scan_en [lmap index {0 1 2 3 4 5 6 7} { string cat scan_in\[$index\] }]] {
  set nets [concat [get_nets -quiet u_core/$name] [get_nets -quiet u_core/u_pci_io/$name]]
  if {[llength $nets]} {
    puts $report "kept $name as [get_full_name [lindex $nets 0]]"
  } else {
    puts $report "missing $name"
    incr faults
  }
}
set ties {}
foreach index {0 1 2 3 4 5 6 7} {
  set pad_pin [get_pins -quiet [format {gen_pci_ad\[%d\].u_pad/c2p} [expr {$index + 8}]]]
  set tie {}
  if {[llength $pad_pin]} {
    foreach cell [get_fanin -to $pad_pin -only_cells -levels 4] {
      if {[get_property $cell ref_name] eq "sg13g2_tielo"} {
        set tie [get_full_name $cell]
      }
    }
  }
  if {$tie eq {} || $tie in $ties} {
    puts $report "missing a tie cell of its own for scan_out\[$index\] at pci_ad\[[expr {$index + 8}]\]"
    incr faults
  } else {
    puts $report "tied scan_out\[$index\] by $tie"
  }
  lappend ties $tie
}

# Check that every pad and clock gate of the RTL is in the netlist
set mapped [dict create \
  pads [llength [get_cells -quiet -filter "ref_name =~ sg13g2_IOPad*" *]] \
  clock_gates [llength [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]]]
foreach kind {pads clock_gates} {
  puts $report "$kind [dict get $linked $kind] in the RTL, [dict get $mapped $kind] in the netlist"
  if {[dict get $linked $kind] != [dict get $mapped $kind]} {
    incr faults
  }
}
puts $report "faults $faults"
close $report
if {$faults} {
  flow_warning "the netlist has $faults faults in its scan nets, pads or clock gates, see $build/scan.rpt"
}
