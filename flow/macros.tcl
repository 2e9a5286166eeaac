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
set column_x $pad_band
set top [expr {$core_h - $pad_band}]
set stack {
  icache/u_way1 R0 channel
  icache/u_way0 MX gap
  icache/u_tags R0 channel
  dcache/u_tags MX gap
  dcache/u_way1 R0 channel
  dcache/u_way0 MX end
}
foreach {key orient below} $stack {
  set y [expr {floor(($top - [macro_height $key]) / $row_height) * $row_height}]
  put_macro $key $column_x $y $orient
  switch $below {
    channel { set top [expr {$y - $channel_wide}] }
    gap { set top [expr {$y - 2 * $macro_halo}] }
    end { set top $y }
  }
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

# Keep cells off a halo round each macro by cutting the rows there
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Thin out the channel mouths that face the clock column
set mouth_depth 30.0
set clock_column_x0 [expr {$column_x + [[[dict get $macros icache/u_way1] getMaster] getWidth] / double($dbu) + $macro_halo}]
foreach {upper lower} {icache/u_way1 icache/u_way0 icache/u_tags dcache/u_tags dcache/u_way1 dcache/u_way0 bufmgr/u_bank2 bufmgr/u_bank0} {
  set y_high [[[dict get $macros $upper] getBBox] yMin]
  set y_low [[[dict get $macros $lower] getBBox] yMax]
  if {[string match bufmgr* $upper]} {
    set x_end [expr {[[[dict get $macros $upper] getBBox] xMin] - round($macro_halo * $dbu)}]
    set x_start [expr {$x_end - round($mouth_depth * $dbu)}]
  } else {
    set x_start [expr {round(($core_x0 + $clock_column_x0) * $dbu)}]
    set x_end [expr {$x_start + round($mouth_depth * $dbu)}]
  }
  set mouth [odb::dbBlockage_create $block $x_start $y_low $x_end $y_high]
  $mouth setSoft
}

# Report the channels that verification holds to their minimum
foreach {upper lower} {icache/u_way1 icache/u_way0 icache/u_tags dcache/u_tags dcache/u_way1 dcache/u_way0 bufmgr/u_bank2 bufmgr/u_bank0 bufmgr/u_bank3 bufmgr/u_bank1} {
  set width [expr {([[[dict get $macros $upper] getBBox] yMin] - [[[dict get $macros $lower] getBBox] yMax]) / double($dbu)}]
  puts [format "pin channel %s to %s: %.2f um" $upper $lower $width]
}
set column_gap [expr {([[[dict get $macros bufmgr/u_bank1] getBBox] xMin] - [[[dict get $macros bufmgr/u_bank0] getBBox] xMax]) / double($dbu)}]
puts [format "bank column gap: %.2f um, clock column: %.2f um" $column_gap \
  [expr {([[[dict get $macros bufmgr/u_bank0] getBBox] xMin] - [[[dict get $macros icache/u_way0] getBBox] xMax]) / double($dbu)}]]

save_stage 2_macros
