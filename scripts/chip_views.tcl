# Chip views for the own checks

set refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Read the technology, cell, pad, bond pad and SRAM abstracts
proc read_chip_lefs {} {
  global refs srams
  read_lef $refs/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $refs/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $refs/sg13g2_io/lef/sg13g2_io.lef
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
  foreach sram $srams {
    read_lef $refs/sg13g2_sram/lef/$sram.lef
  }
}
