# Constraints with two faults, a deliberate bad input for the constraint check

source constraints/zillah_chip.common.sdc

# Deliberate fault: an exception on a register that the chip does not have
set_false_path -from [get_cells u_core.u_sdram_io.no_such_register]

# Deliberate fault: the SDRAM outputs lose their delays
foreach port [get_ports {sd_a[*]}] {
  unset_output_delay -clock sd_clk $port
}
