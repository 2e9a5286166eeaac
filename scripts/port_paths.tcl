# Port paths of the chip, flat or through its timing view

source flow/setup.tcl
set corner $::env(PATHS_CORNER)

# Read the flat routed netlist with its parasitics, or the view in a board wrapper
if {$::env(PATHS_KIND) eq "flat"} {
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
  read_verilog $::env(PATHS_NETLIST)
  link_design zillah_chip
} else {
  read_liberty $::env(PATHS_LIB)
  read_verilog $::env(PATHS_NETLIST)
  link_design zillah_board
}
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
if {$::env(PATHS_KIND) eq "flat"} {
  read_spef $::env(PATHS_SPEF)
}

# Report the worst path of each pair, late and early. The SDRAM pairs are
# timed against sd_clk, which is generated on the chip's own output pin.
set pairs {
  pci_clk_to_pci_ad0 {-from [get_clocks pci_clk] -to [get_ports {pci_ad[0]}]}
  pci_clk_to_pci_frame_n {-from [get_clocks pci_clk] -to [get_ports pci_frame_n]}
  pci_ad0_to_register {-from [get_ports {pci_ad[0]}] -to [get_clocks pci_clk]}
  pci_irdy_n_to_register {-from [get_ports pci_irdy_n] -to [get_clocks pci_clk]}
  core_clk_to_sd_ras_n {-from [get_clocks core_clk] -to [get_ports sd_ras_n]}
  sd_dq0_to_register {-from [get_ports {sd_dq[0]}] -to [get_clocks core_clk]}
}
foreach {name selection} $pairs {
  foreach delay {max min} {
    set paths [find_timing_paths {*}[subst $selection] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "port_paths: $name $delay none"
      continue
    }
    set path [lindex $paths 0]
    puts [format "port_paths: %s %s slack %.4f from %s to %s" $name $delay [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
