# Zillah-HBMC functional mode

set mode func
set core_period 7.5
set pci_period 30.0
source [file join [file dirname [info script]] zillah_chip.common.sdc]

# Hold the chip out of test, which also holds the scan enable low
set_case_analysis 0 [get_ports test_mode]
