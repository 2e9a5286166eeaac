# Hand-off timing view and abstract

source [file dirname [info script]]/setup.tcl

# Read one corner alone, so that the view takes that corner's delays only
set corner $::env(VIEW_CORNER)
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $build_dir/zillah_chip.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_timing_parasitics
read_spef $build_dir/zillah_chip.spef

file mkdir $build_dir/views
write_timing_model -library_name zillah_chip_$corner $build_dir/views/zillah_chip_$corner.lib
puts "wrote $build_dir/views/zillah_chip_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/zillah_chip.lef
  puts "wrote $build_dir/views/zillah_chip.lef"
}
