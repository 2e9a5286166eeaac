# Zillah-HBMC scan capture

set mode capture
set pci_period 30.0
source [file join [file dirname [info script]] zillah_chip.common.sdc]

# Hold test mode, with the scan enable (pci_req_n[0] in test mode) low
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports {pci_req_n[0]}]

# Hold both resets inactive, since the tester drives them from their pads
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports pci_rst_n]

# Disable the scan data check of every scan flop, since the scan enable is
# held low here and the timer does not apply the cells' conditions
set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdfrbp*" *]
if {[llength $scan_flops]} {
  set_disable_timing -from CLK -to SCD $scan_flops
}

# Give the memory test flags and the core scan outputs two core cycles to
# their pins. The output pads alone take about 5.5 ns into the board load,
# about all of the three quarters of a core cycle that the tester leaves
# (5.6 ns at 7.5 ns, 5.0 ns at 6.667 ns). Each flag holds for the cycle
# after it changes (assertions in mbist), and the tester reads the flags,
# and compares the scan outputs, no sooner than two core cycles after a
# change or a capture edge.
set bist_flags [get_cells {u_core.u_mbist.done* u_core.u_mbist.fail*}]
set_multicycle_path -setup 2 -from $bist_flags -to [get_ports {pci_gnt_n[*]}]
set_multicycle_path -hold 1 -from $bist_flags -to [get_ports {pci_gnt_n[*]}]
set_multicycle_path -setup 2 -from [get_clocks core_clk] -to $core_scan_out
set_multicycle_path -hold 1 -from [get_clocks core_clk] -to $core_scan_out
