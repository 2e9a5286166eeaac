# Layout settings by stage

# Pad ring
set die_size 2690.0
set io_offset 140.0
set io_length 180.0
set io_width 80.0
set io_pitch 82.0
set io_end_gap 1.0
set core_offset 345.0

# Pad order, south and north from west to east, west and east from south to north
set pci_ad_south {}
for {set bit 19} {$bit >= 0} {incr bit -1} {
  lappend pci_ad_south "pci_ad\[$bit\]"
}
set pci_ad_west {}
for {set bit 20} {$bit <= 31} {incr bit} {
  lappend pci_ad_west "pci_ad\[$bit\]"
}
set sd_dq_east {}
for {set bit 0} {$bit <= 15} {incr bit} {
  lappend sd_dq_east "sd_dq\[$bit\]"
}
set sd_a_north {}
for {set bit 11} {$bit >= 2} {incr bit -1} {
  lappend sd_a_north "sd_a\[$bit\]"
}

set pad_order(IO_WEST) [concat $pci_ad_west pci_clk \
  {pci_cbe_n[3]} {pci_cbe_n[2]} {pci_cbe_n[1]} {pci_cbe_n[0]} \
  pci_par pci_frame_n pci_irdy_n pci_trdy_n VDD VSS IOVDD IOVSS]
set pad_order(IO_SOUTH) [concat core_clk rst_n test_mode $pci_ad_south VDD VSS]
set pad_order(IO_NORTH) [concat pci_devsel_n pci_stop_n pci_perr_n pci_rst_n \
  {pci_req_n[0]} {pci_req_n[1]} {pci_gnt_n[0]} {pci_gnt_n[1]} \
  sd_ras_n sd_cas_n sd_we_n {sd_ba[1]} {sd_ba[0]} $sd_a_north VDD VSS]
set pad_order(IO_EAST) [concat {sd_dqm[0]} $sd_dq_east {sd_dqm[1]} sd_clk \
  {sd_a[1]} {sd_a[0]} VDD VSS IOVDD IOVSS]

# Macros
set sram_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
set macro_halo 10.0
set channel_wide 120.0
set channel_data_wide 160.0
set channel_narrow 150.0
set column_gap_min 60.0
set pin_channel_min {784 100.0 417 60.0}
# SRAM pairs across the cache column's pin channels, upper first
set cache_channels {icache/u_way1 icache/u_way0 icache/u_tags dcache/u_tags dcache/u_way1 dcache/u_way0}
set pad_band 100.0

# The cache column stands 120 um from the west pads. At 100 um the wires
# that turn north and south beside the data cache overflowed up to 92
# gcells of global routing there once the pads stopped holding the
# placement's timing weight.
set cache_band 120.0
set mouth_depth 100.0
set mouth_inside 80.0
set pad_register_band 20.0
set west_band_reach 100.0
set routing_cell 7.2
set bank_column_x 1000.0
set bank_row_y 330.0

# Power grid
set ring_width 7.0
set ring_spacing 5.0
set ring_core_offset 2.0
set strap_width 6.0
set strap_pitch 100.0
set strap_offset 25.0
set rail_via_columns 2
set stack_free_reach 100.0
set sram_strap_width 3.0
set sram_strap_pitch 20.0

# Spare cells
set spare_pitch 150.0
set spare_masters {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_dfrbpq_1}

# Placement, pad registers held within a band in front of their pads
set utilization_target 0.53
set place_density 0.45
set pad_register_depth 3
set pad_register_limit 4
set pad_register_gap 6.0
set signal_layers Metal1-Metal5
set route_layers Metal2-Metal5

# Clock trees
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_fanout_limit 8
set clock_cluster_diameter 60
set clock_max_skew 0.3
set fall_sink_lead 0.45
set clock_trunk_levels 4

# Timing repair. Hold into the SRAMs needs 0.1 ns of margin; less left
# nothing at the sign-off extraction.
set setup_margin 0.0
set hold_margin 0.1

# Timing repair on the routed chip. Setup between registers aims 0.5 ns
# above zero, a margin set when sign-off's extraction read up to 0.45 ns
# less slack than the flow's (runs/pnr/eco.rst); the flow now reads within
# 0.1 ns of it (runs/pnr/correlation.rst). The repair left the SRAM reads
# near zero at 6.667 ns, so the weak cells of every path under the sizing
# margin are then sized up one by one, in up to three rounds of routing and
# extraction.
set eco_setup_margin 0.5
set eco_sizing_margin 0.1
set eco_rounds 3
set eco_repair_options {}
set eco_hold_options {}
set eco_opt_config {}

# PCI output enables, about 0.3 ns a cell at the fast corner
set pci_enable_delay_cell sg13g2_dlygate4sd3_1
set pci_enable_delay_stages 3

# Keep a fifth of the slew limit and a tenth of the load limit in hand at
# global route, because the extraction of the routed chip put two SRAM
# BIST pins in the D-cache column over the slew limit
set slew_margin 20
set cap_margin 10

# Routing. Metal3 keeps 85% of its tracks, because the wires that leave
# the cache channels eastward run on it through mouths kept free of cells.
# With a fifth held back, the tag channel's mouth overflowed 119 gcells by
# one to three tracks on one layout.
set layer_adjustments {Metal2 0.25 Metal3 0.15 Metal4 0.05 Metal5 0.0}
set antenna_margin 30

# Global route ends with some gcells one or two tracks over the adjusted
# capacity, where tracks are still free: at the macro corners where the
# channels' wires turn, in the gap between the bank columns, along the west
# channel beside the data cache, and at the tag channel's mouth (31 gcells
# on one layout). Detailed routing clears them, so up to 40 are let through.
set overflow_limit 40
set route_iterations 64
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}
set fill_masters {sg13g2_fill_2 sg13g2_fill_1}

# Scan
set scan_chains_core 6
set scan_chains_pci 2
set lockup_master sg13g2_dllrq_1
