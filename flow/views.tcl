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
read_spef $::env(VIEW_SPEF)
puts "read $::env(VIEW_SPEF) for the $corner corner"

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
write_timing_model -library_name zillah_chip_$corner $view_dir/zillah_chip_$corner.lib
puts "wrote $view_dir/zillah_chip_$corner.lib"

# Move the core supply pins onto their bond pads. The grid stage pins VDD and
# VSS on the core straps, which nobody bonds to, while IOVDD, IOVSS and every
# signal already have their pin on a bond pad. The change stays in this session.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set pin_layer [[ord::get_db_tech] findLayer TopMetal2]
  foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bonded 0
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne "bondpad_70x70"} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
      incr bonded
    }
    puts "$supply: pin on $bonded bond pads"
  }
  write_abstract_lef -bloat_occupied_layers $view_dir/zillah_chip.lef
  puts "wrote $view_dir/zillah_chip.lef"
}
