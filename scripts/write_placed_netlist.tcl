# Netlist of a placed chip

# PLACED_DEF is the placed chip and PLACED_NETLIST the Verilog to write.
# PLACED_EDIT, where set, names a script that spoils the netlist on purpose.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the cell views
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

# Read the placed chip
puts "write_placed_netlist: reading $::env(PLACED_DEF)"
read_def $::env(PLACED_DEF)

# Apply a deliberate fault for a check's bad-input case
if {[info exists ::env(PLACED_EDIT)] && $::env(PLACED_EDIT) ne {}} {
  puts "write_placed_netlist: applying $::env(PLACED_EDIT)"
  source $::env(PLACED_EDIT)
}

# Write the logic of the placed chip, without fill, taps and supplies
set dropped {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master] || [string match bondpad* $master]} {
    lappend dropped $master
  }
}
puts "write_placed_netlist: [llength $dropped] fill, decap and bond pad cells left out"
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8 bondpad_70x70} $::env(PLACED_NETLIST)
puts "write_placed_netlist: wrote $::env(PLACED_NETLIST)"
