# Routed chip, parasitics and timing

source [file dirname [info script]]/setup.tcl
open_stage 13_eco propagated

# Write the chip for sign-off and hand-off before extraction, which drops
# the router's patches from the database
write_db $build_dir/zillah_chip.odb
write_def $build_dir/zillah_chip.def
write_verilog -remove_cells [concat $decap_masters $fill_masters] $build_dir/zillah_chip.v
write_sdc $build_dir/zillah_chip.sdc

# Extract the routed wires at nominal, then time each corner on its own
# scaled copy
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/zillah_chip.spef
write_corner_parasitics $build_dir/zillah_chip.spef $build_dir/parasitics
read_spef -corner slow $build_dir/parasitics/slow_1p08V_125C.spef
read_spef -corner fast $build_dir/parasitics/fast_1p32V_m40C.spef
report_corners 14_final
measure_clock core_clk $build_dir/14_final_core_clk.txt
measure_clock pci_clk $build_dir/14_final_pci_clk.txt

# Count the cells by kind
set counts [dict create]
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^sg13g2_(decap|fill)_} $name]} {
    dict incr counts decap_and_fill
  } elseif {[$master isCore]} {
    dict incr counts cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "14_final: %d cells of %.0f um2, %d decap and fill cells" [dict get $counts cells] $area \
  [dict get $counts decap_and_fill]]
puts "wrote the routed chip to $build_dir/zillah_chip.def"
