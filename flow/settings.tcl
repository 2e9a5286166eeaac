# Layout settings by stage

# Pad ring
set die_size 2690.0
set io_offset 140.0
set io_length 180.0
set io_width 80.0
set io_pitch 82.0
set io_end_gap 1.0
set core_offset 345.0

# Macros
set sram_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
set macro_halo 10.0
set channel_wide 120.0
set channel_narrow 150.0
set column_gap_min 60.0
set pin_channel_min {784 100.0 417 60.0}
set pad_band 100.0

# Power grid
set ring_width 7.0
set ring_spacing 5.0
set ring_core_offset 2.0
set strap_width 6.0
set strap_pitch 100.0
set sram_strap_width 3.0
set sram_strap_pitch 20.0

# Spare cells
set spare_pitch 150.0
set spare_masters {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_dfrbpq_1}

# Placement
set place_density 0.53
set signal_layers Metal1-Metal5
set route_layers Metal2-Metal5

# Scan
set scan_chains_core 6
set scan_chains_pci 2
set lockup_master sg13g2_dllrq_1
