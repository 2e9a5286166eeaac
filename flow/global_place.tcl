# Global placement

source [file dirname [info script]]/setup.tcl
open_stage 5_spares

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set_routing_layers -signal $route_layers -clock $route_layers

# Return the registers within a few cells of a pad's core-side pins
proc is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}
proc pad_registers {pad reach} {
  set found {}
  foreach pin {c2p c2p_en} {
    set iterm [$pad findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < $reach && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set inst [$driver getInst]
          if {[is_register $inst]} {
            if {[llength $found] < $::pad_register_limit} {
              lappend found $inst
            }
            continue
          }
          if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            continue
          }
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  set iterm [$pad findITerm p2c]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set inputs 0
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [is_register $inst] && [[$load getMTerm] getName] eq "D" && $inputs < 2} {
        lappend found $inst
        incr inputs
      }
    }
  }
  return [lsort -unique $found]
}

# Put each signal pad's registers in the band in front of it, stacked inward
# from the core edge, and hold them there while the rest is placed. Left to
# the placer, they were pulled to the middle of the die with their logic.
# Registers that drive a pad directly go to that pad first, so a register
# shared with a neighbour's logic (such as sd_clk_toggle) stays at its own.
set site_width 480
set row_height 3780
set held {}
set slots [dict create]
foreach reach [list 1 $pad_register_depth] {
  foreach pad [$block getInsts] {
    if {![string match sg13g2_IOPad*16mA [[$pad getMaster] getName]] && [[$pad getMaster] getName] ne "sg13g2_IOPadIn"} {
      continue
    }
    set port [[lindex [[[$pad findITerm pad] getNet] getBTerms] 0] getName]
    if {$port in {core_clk pci_clk}} {
      continue
    }
    set box [$pad getBBox]
    set pad_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pad_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach inst [pad_registers $pad $reach] {
      if {[lsearch -exact $held $inst] >= 0} {
        continue
      }
      set slot [expr {[dict exists $slots $port] ? [dict get $slots $port] : 0}]
      set width [[$inst getMaster] getWidth]
      set depth [expr {round($pad_register_gap * $dbu) + $slot * $row_height * 2}]
      if {$pad_y < [$core yMin]} {
        set x [expr {$pad_x - $width / 2}]
        set y [expr {[$core yMin] + $depth}]
      } elseif {$pad_y > [$core yMax]} {
        set x [expr {$pad_x - $width / 2}]
        set y [expr {[$core yMax] - $depth - $row_height}]
      } elseif {$pad_x < [$core xMin]} {
        set x [expr {[$core xMin] + round($pad_register_gap * $dbu) + $slot * ($width + 4 * $site_width)}]
        set y $pad_y
      } else {
        set x [expr {[$core xMax] - round($pad_register_gap * $dbu) - $width - $slot * ($width + 4 * $site_width)}]
        set y $pad_y
      }
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
      set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend held $inst
      dict set slots $port [expr {$slot + 1}]
    }
  }
}
puts "pad registers held in the pad bands: [llength $held]"

# Put each SRAM's output registers in front of their data pins, in two rows
# just outside the halo, and hold them there while the rest is placed. The
# SRAM's clock-to-output takes most of the cycle, and left to the placer a
# register went up to 500 um from its pin, toward the logic that it feeds.
proc sram_output_register {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 5 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[is_register $inst]} {
        return $inst
      }
      if {$next eq "NULL"} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            set next [$out getNet]
          }
        }
      }
    }
    set net $next
  }
  return "NULL"
}

set sram_held 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ni $sram_masters} {
    continue
  }
  set box [$macro getBBox]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set slot 0
  foreach iterm [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} [$macro getITerms]] {
    if {![regexp {^A_DOUT\[\d+\]$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set inst [sram_output_register $iterm]
    set wrapper [string range [$macro getName] 0 end-[string length .u_macro]]
    if {$inst eq "NULL" || [string first "$wrapper.dout" [$inst getName]] != 0 || [lsearch -exact $held $inst] >= 0} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set width [[$inst getMaster] getWidth]
    set depth [expr {round($macro_halo * $dbu) + ($slot % 2) * $row_height}]
    if {$pin_y < $middle_y} {
      set y [expr {[$box yMin] - $depth - $row_height}]
    } else {
      set y [expr {[$box yMax] + $depth}]
    }
    set x [expr {$pin_x - $width / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    if {$pin_y < $middle_y} {
      set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    } else {
      set y [expr {[$core yMin] + int(ceil(double($y - [$core yMin]) / $row_height)) * $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr slot
    incr sram_held
  }
}
puts "SRAM output registers held at their pins: $sram_held"

# Spread the logic to the target density and leave the rest of the ring-sized core for decap.
# Timing weights go to the placer's default tenth of the endpoints. A third
# of them served while the board driver held the pad inputs far behind, but
# with the pads met it packed the data cache's dirty and LRU logic until
# global routing overflowed 92 gcells there.
global_placement -density $place_density -timing_driven -routability_driven

# Free the pad registers for sizing and legalization
foreach inst $held {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 6_global
