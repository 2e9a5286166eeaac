# Zillah-HBMC functional mode

set mode func
set pci_period 30.0
source [file join [file dirname [info script]] zillah_chip.common.sdc]

# Hold the chip out of test, which also holds the scan enable low
set_case_analysis 0 [get_ports test_mode]

# Disable the scan data check of every scan flop, since test_mode holds the
# scan enable low here and the timer does not apply the cells' conditions
set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdfrbp*" *]
if {[llength $scan_flops]} {
  set_disable_timing -from CLK -to SCD $scan_flops
}
