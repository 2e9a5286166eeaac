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

# Check that every supply pin reaches a net and the grid holds together
set block [ord::get_db_block]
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
