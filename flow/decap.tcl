# Decap and fill cells

source [file dirname [info script]]/setup.tcl
open_stage 10_groute propagated

# Free the channel mouths, which were kept clear of logic, for decap
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Fill every gap that takes a decap cell, and the narrower rest with plain
# fill cells, before detailed routing, because decap cells added after
# routing break the Metal1 spacing rule M1.b
filler_placement [concat $decap_masters $fill_masters]
global_connect
check_placement

set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(decap|fill)_} $master]} {
    dict incr counts $master
  }
}
puts "decap and fill cells: $counts"

save_stage 11_decap
