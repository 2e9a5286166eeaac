# Floorplan and pad ring

source [file dirname [info script]]/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_timing_views
read_verilog $::env(PNR_NETLIST)
link_design zillah_chip
read_sdc $::env(PNR_SDC)
set_timing_parasitics

# Size the die from the ring
set ring_span [expr {25 * $io_pitch - ($io_pitch - $io_width) + 2 * $io_end_gap}]
set ring_die [expr {2 * ($io_offset + $io_length) + $ring_span}]
if {abs($ring_die - $die_size) > 0.001} {
  error "die $die_size does not match the ring's $ring_die"
}
# Put the core edges on the site and row grid
set site_width 0.48
set row_height 3.78
set core_x0 [expr {ceil($core_offset / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_offset / $row_height) * $row_height}]
set core_x1 [expr {floor(($die_size - $core_offset) / $site_width) * $site_width}]
set core_y1 [expr {floor(($die_size - $core_offset) / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "die %.2f um square, core %.2f by %.2f um at (%.2f, %.2f)" $die_size \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_x0 $core_y0]

# Cut tracks on the cells' grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1
make_tracks TopMetal2

# Build the pad rows
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $io_offset

# Find the pad on a port, or a supply pad by its kind and edge
set supply_master(VDD) sg13g2_IOPadVdd
set supply_master(VSS) sg13g2_IOPadVss
set supply_master(IOVDD) sg13g2_IOPadIOVdd
set supply_master(IOVSS) sg13g2_IOPadIOVss
proc find_pad {name edge} {
  set block [ord::get_db_block]
  if {[info exists ::supply_master($name)]} {
    set side [string tolower [string range $edge 3 end]]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] == $::supply_master($name)
          && [string match "*_$side" [$inst getName]]} {
        return $inst
      }
    }
    error "no $name pad for the $side edge"
  }
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    error "no port $name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
      return [$iterm getInst]
    }
  }
  error "no pad on port $name"
}

# Place the pads at a fixed pitch, a filler gap between every pair
set placed_pads 0
foreach row {IO_SOUTH IO_WEST IO_NORTH IO_EAST} {
  if {[llength $pad_order($row)] != 25} {
    error "$row lists [llength $pad_order($row)] pads, not 25"
  }
  set slot 0
  foreach name $pad_order($row) {
    set inst [find_pad $name $row]
    set location [expr {$io_offset + $io_length + $io_end_gap + $slot * $io_pitch}]
    place_pad -row $row -location $location [$inst getName]
    incr slot
    incr placed_pads
  }
}
puts "placed $placed_pads pads"

place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

# Join the pad ring's supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
connect_by_abutment

# Put the bond pads outside the pads
set bond_size 70.0
set signal_and_supply_pads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend signal_and_supply_pads [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset [list [expr {($io_width - $bond_size) / 2}] [expr {-$bond_size}]] \
  $signal_and_supply_pads
remove_io_rows

# Move each signal port's pin from TopMetal2 down to Metal5 of its bond pad.
# The bond pad is drawn on every layer from Metal2 up, and signals stay at
# Metal5 and below, with TopMetal1 and TopMetal2 left to the supplies.
set port_layer [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $port_layer {*}$corners
      incr moved
    }
  }
}
puts "signal port pins on Metal5: $moved"

# Write the pad table for the hand-off
set table [open $build_dir/pad_positions.csv w]
puts $table "edge,slot,instance,port,master,pad_x_um,pad_y_um,bond_x_um,bond_y_um"
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach row {IO_SOUTH IO_WEST IO_NORTH IO_EAST} {
  set slot 0
  foreach name $pad_order($row) {
    set inst [find_pad $name $row]
    set box [$inst getBBox]
    set pad_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pad_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set bond_x $pad_x
    set bond_y $pad_y
    set reach [expr {$io_length / 2.0 + $bond_size / 2.0}]
    switch $row {
      IO_SOUTH { set bond_y [expr {$pad_y - $reach}] }
      IO_NORTH { set bond_y [expr {$pad_y + $reach}] }
      IO_WEST { set bond_x [expr {$pad_x - $reach}] }
      IO_EAST { set bond_x [expr {$pad_x + $reach}] }
    }
    set edge [string tolower [string range $row 3 end]]
    puts $table [format "%s,%d,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" $edge $slot [$inst getName] $name \
      [[$inst getMaster] getName] $pad_x $pad_y $bond_x $bond_y]
    incr slot
  }
}
close $table
puts "wrote $build_dir/pad_positions.csv"

save_stage 1_floorplan
