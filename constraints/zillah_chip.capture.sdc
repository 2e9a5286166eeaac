# Zillah-HBMC scan capture

set mode capture
set core_period 7.5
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

# Give the memory test flags two core cycles to their pins. Each flag holds
# for the cycle after it changes (assertions in mbist), and the output pads
# alone take about 5.5 ns into the board load, more than the tester's budget
# of three quarters of a cycle.
set bist_flags [get_cells {u_core.u_mbist.done* u_core.u_mbist.fail*}]
set_multicycle_path -setup 2 -from $bist_flags -to [get_ports {pci_gnt_n[*]}]
set_multicycle_path -hold 1 -from $bist_flags -to [get_ports {pci_gnt_n[*]}]
