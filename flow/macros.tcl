# Macro placement

source [file dirname [info script]]/setup.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]
set site_width 0.48
set row_height 3.78

# Find the SRAMs by master and name them by their unit
set macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $sram_masters} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(icache|dcache)[./](u_way0|u_way1|u_tags)[./]} $name -> unit memory]} {
  } elseif {[regexp {(bufmgr)[./](?:g_bank\\?\[([0-3])\\?\][./]u_bank|u_bank([0-3]))[./]} $name -> unit generated plain]} {
    set memory u_bank$generated$plain
  } else {
    error "SRAM $name belongs to no known unit"
  }
  dict set macros $unit/$memory $inst
}
if {[dict size $macros] != 10} {
  error "found [dict size $macros] SRAMs, not 10"
}

# Place one macro from core coordinates, on the site and row grid
proc put_macro {key x y orient} {
  set inst [dict get $::macros $key]
  set x [expr {$::core_x0 + floor($x / $::site_width) * $::site_width}]
  set y [expr {$::core_y0 + floor($y / $::row_height) * $::row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "%-16s %-34s at (%8.2f, %8.2f) %s" $key [[$inst getMaster] getName] \
    [expr {$x - $::core_x0}] [expr {$y - $::core_y0}] $orient]
}

proc macro_height {key} {
  set master [[dict get $::macros $key] getMaster]
  return [expr {[$master getHeight] / double($::dbu)}]
}

# Stack the cache column from the north band down, pin edges paired across channels
# Put the column's east edge just inside a global routing cell boundary
# (cells of 7.2 um from the die origin). A routing cell that the macro
# corners only partly cover keeps few tracks, and the wires leaving the
# D-cache channel round that corner overflowed it.
set column_w [expr {[[[dict get $macros icache/u_way1] getMaster] getWidth] / double($dbu)}]
set column_x [expr {ceil(($core_x0 + $cache_band + $column_w) / $routing_cell) * $routing_cell - $core_x0 - $column_w}]
set top [expr {$core_h - $pad_band}]
set stack [list \
  icache/u_way1 R0 $channel_wide \
  icache/u_way0 MX [expr {2 * $macro_halo}] \
  icache/u_tags R0 $channel_wide \
  dcache/u_tags MX [expr {2 * $macro_halo}] \
  dcache/u_way1 R0 $channel_data_wide \
  dcache/u_way0 MX 0]
foreach {key orient below} $stack {
  set y [expr {floor(($top - [macro_height $key]) / $row_height) * $row_height}]
  put_macro $key $column_x $y $orient
  set top [expr {$y - $below}]
}
set cache_column_bottom $top

# Put the buffer banks in two columns of two around one shared channel
set bank_master [[dict get $macros bufmgr/u_bank0] getMaster]
set bank_w [expr {[$bank_master getWidth] / double($dbu)}]
set bank_h [expr {[$bank_master getHeight] / double($dbu)}]
set bank_west_x $bank_column_x
set bank_east_x [expr {$core_w - $pad_band - $bank_w}]
set bank_low_y $bank_row_y
set bank_high_y [expr {ceil(($bank_low_y + $bank_h + $channel_narrow) / $row_height) * $row_height}]
put_macro bufmgr/u_bank0 $bank_west_x $bank_low_y MX
put_macro bufmgr/u_bank1 $bank_east_x $bank_low_y MX
put_macro bufmgr/u_bank2 $bank_west_x $bank_high_y R0
put_macro bufmgr/u_bank3 $bank_east_x $bank_high_y R0

# Keep cells off a halo round each macro by cutting the rows there, and
# block the halo for the placers and the spare groups too
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo [expr {round($macro_halo * $dbu)}]
dict for {key inst} $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Keep cells out of the channel mouths that face the clock column, inside the
# channel as well as in front of it. Logic placed at the east end of the
# cache channels, repair and hold cells too, left no room for the SRAM wires
# leaving them, which overflowed.
set clock_column_x0 [expr {$column_x + [[[dict get $macros icache/u_way1] getMaster] getWidth] / double($dbu) + $macro_halo}]
foreach {upper lower} [concat $cache_channels {bufmgr/u_bank2 bufmgr/u_bank0}] {
  set y_high [expr {[[[dict get $macros $upper] getBBox] yMin] - round($macro_halo * $dbu)}]
  set y_low [expr {[[[dict get $macros $lower] getBBox] yMax] + round($macro_halo * $dbu)}]
  if {[string match bufmgr* $upper]} {
    set edge [expr {[[[dict get $macros $upper] getBBox] xMin] - round($macro_halo * $dbu)}]
    set x_start [expr {$edge - round($mouth_depth * $dbu)}]
    set x_end [expr {$edge + round($mouth_inside * $dbu)}]
  } else {
    set edge [expr {round(($core_x0 + $clock_column_x0) * $dbu)}]
    set x_start [expr {$edge - round($mouth_inside * $dbu)}]
    set x_end [expr {$edge + round($mouth_depth * $dbu)}]
  }
  odb::dbBlockage_create $block $x_start $y_low $x_end $y_high
}

# Keep logic out of the west band beside the cache column and a little below
# it. Wires between the column's channels can only turn north or south there
# or in the clock column, and cells placed in the band took its vertical
# tracks.
set column_box [list 1e12 1e12 0 0]
foreach key {icache/u_way1 dcache/u_way0} {
  set box [[dict get $macros $key] getBBox]
  lset column_box 1 [expr {min([lindex $column_box 1], [$box yMin])}]
  lset column_box 3 [expr {max([lindex $column_box 3], [$box yMax])}]
  lset column_box 0 [$box xMin]
}
set band_start [expr {[$core xMin] + round($pad_register_band * $dbu)}]
set band_end [expr {[lindex $column_box 0] - round($macro_halo * $dbu)}]
set band_bottom [expr {[lindex $column_box 1] - round($west_band_reach * $dbu)}]
set band [odb::dbBlockage_create $block $band_start $band_bottom $band_end [lindex $column_box 3]]
$band setSoft

# Report the channels that verification holds to their minimum
foreach {upper lower} [concat $cache_channels {bufmgr/u_bank2 bufmgr/u_bank0 bufmgr/u_bank3 bufmgr/u_bank1}] {
  set width [expr {([[[dict get $macros $upper] getBBox] yMin] - [[[dict get $macros $lower] getBBox] yMax]) / double($dbu)}]
  puts [format "pin channel %s to %s: %.2f um" $upper $lower $width]
}
set column_gap [expr {([[[dict get $macros bufmgr/u_bank1] getBBox] xMin] - [[[dict get $macros bufmgr/u_bank0] getBBox] xMax]) / double($dbu)}]
puts [format "bank column gap: %.2f um, clock column: %.2f um" $column_gap \
  [expr {([[[dict get $macros bufmgr/u_bank0] getBBox] xMin] - [[[dict get $macros icache/u_way0] getBBox] xMax]) / double($dbu)}]]

save_stage 2_macros
