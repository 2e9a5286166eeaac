# Power grid

source [file dirname [info script]]/setup.tcl
open_stage 3_scan_swap

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and top straps, fed from the supply pads of every edge
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# Set the vertical straps so that their via stacks miss the east edge of
# the cache column, where the wires leaving the channels turn north; a
# strap there overflowed that corner by a track
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2}] -extend_to_core_ring
# Keep the via stacks from the rails to the vertical straps narrow. Stacks
# as wide as the strap cut Metal2 and Metal4 at every row and took half the
# vertical tracks of each gcell under a strap, which overflowed the 66 um gap
# between the bank columns.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Cross each SRAM's Metal4 supply bars with Metal5 straps and lift them to TopMetal1
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Drop the rail via stacks under the straps in the east end of each cache
# channel, where the channel's wires leave eastward. Each stack takes
# horizontal tracks on Metal3 and Metal5 at every row that it crosses, and
# the data channel overflowed by one or two tracks at the stacks' columns.
# The rails there are fed from the stacks west of the zone and in front of
# the channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set zones {}
foreach {upper lower} $cache_channels {
  set upper_box [[$block findInst u_core.u_[string map {/ .} $upper].u_macro] getBBox]
  set lower_box [[$block findInst u_core.u_[string map {/ .} $lower].u_macro] getBBox]
  set east [expr {[$upper_box xMax] + round($macro_halo * $dbu)}]
  lappend zones [list [expr {$east - round(($stack_free_reach + $macro_halo) * $dbu)}] [$lower_box yMax] \
    $east [$upper_box yMin]]
}
set dropped 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getTopLayer] getName] eq "TopMetal2"} {
          continue
        }
        lassign [$box getViaXY] x y
      } elseif {[[$box getTechLayer] getName] in {Metal2 Metal3 Metal4 Metal5}
                && [$box getDX] < 2 * $dbu && [$box getDY] < 2 * $dbu} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        continue
      }
      foreach zone $zones {
        lassign $zone x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          odb::dbSBox_destroy $box
          incr dropped
          break
        }
      }
    }
  }
}
puts "rail via shapes dropped in the cache channels: $dropped"

# Check that every supply pin reaches a net and the grid holds together
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr loose
      if {$loose <= 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$loose > 0} {
  error "$loose supply pins are on no net"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_grid
