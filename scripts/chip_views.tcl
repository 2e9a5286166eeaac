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

# Read the cell, pad and SRAM timing of one corner: slow or typ
proc read_chip_libs {corner} {
  global refs srams
  set names [dict get {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C}
    typ {typ_1p20V_25C typ_1p2V_3p3V_25C}
  } $corner]
  lassign $names core_name pad_name
  read_liberty $refs/sg13g2_stdcell/lib/sg13g2_stdcell_$core_name.lib
  read_liberty $refs/sg13g2_io/lib/sg13g2_io_$pad_name.lib
  foreach sram $srams {
    read_liberty $refs/sg13g2_sram/lib/${sram}_$core_name.lib
  }
}
