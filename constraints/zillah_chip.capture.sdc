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
