# Spare cell groups

source [file dirname [info script]]/setup.tcl
open_stage 4_grid

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tie_master [$db findMaster sg13g2_tielo]
set group_width 0
foreach master_name $spare_masters {
  incr group_width [[$db findMaster $master_name] getWidth]
}
incr group_width [expr {2 * [$tie_master getWidth]}]

# Collect the rows as boxes, less the hard placement blockages
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1
    if {$by1 <= [$box yMin] || $by0 >= [$box yMax]} {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece px0 px1
      if {$bx1 <= $px0 || $bx0 >= $px1} {
        lappend cut $piece
        continue
      }
      if {$bx0 > $px0} {
        lappend cut [list $px0 $bx0]
      }
      if {$bx1 < $px1} {
        lappend cut [list $bx1 $px1]
      }
    }
    set pieces $cut
  }
  set site [[$row getSite] getWidth]
  foreach piece $pieces {
    lassign $piece px0 px1
    set px0 [expr {[$box xMin] + (($px0 - [$box xMin] + $site - 1) / $site) * $site}]
    set px1 [expr {[$box xMin] + (($px1 - [$box xMin]) / $site) * $site}]
    lappend rows [list $px0 [$box yMin] $px1 [$box yMax] [$row getOrient]]
  }
}

# Find the free row spot nearest to a point that holds a whole group
set taken {}
proc overlaps_taken {x y} {
  foreach spot $::taken {
    lassign $spot tx ty
    if {$ty == $y && abs($tx - $x) < $::group_width + 2000} {
      return 1
    }
  }
  return 0
}
proc nearest_spot {x y} {
  set best {}
  set best_distance 1e18
  foreach row $::rows {
    lassign $row x0 y0 x1 y1 orient
    if {$x1 - $x0 < $::group_width} {
      continue
    }
    set sx [expr {min(max($x - $::group_width / 2, $x0), $x1 - $::group_width)}]
    set sx [expr {$x0 + (($sx - $x0) / 480) * 480}]
    set distance [expr {abs($sx + $::group_width / 2 - $x) + abs($y0 - $y)}]
    if {$distance < $best_distance && ![overlaps_taken $sx $y0]} {
      set best [list $sx $y0 $orient]
      set best_distance $distance
    }
  }
  return $best
}

# Build one group in a row. Its inputs are held by two tie cells, the gates
# on one and the multiplexer and flop on the other, because one tie would
# drive 13 pins against the kit's fanout limit of 8.
set groups {}
proc add_group {x y reason} {
  set spot [nearest_spot $x $y]
  if {$spot eq {}} {
    return
  }
  lassign $spot sx sy orient
  lappend ::taken $spot
  set index [llength $::groups]
  set prefix [format "spare_%03d" $index]
  set cursor $sx
  set tie_nets {}
  foreach side {a b} {
    set tie_net [odb::dbNet_create $::block ${prefix}_tie_${side}_net]
    set tie [odb::dbInst_create $::block $::tie_master ${prefix}_tie_$side]
    [$tie findITerm L_LO] connect $tie_net
    $tie setOrient $orient
    $tie setLocation $cursor $sy
    $tie setPlacementStatus FIRM
    set cursor [expr {$cursor + [$::tie_master getWidth]}]
    lappend tie_nets $tie_net
  }
  set slot 0
  foreach master_name $::spare_masters {
    set master [$::db findMaster $master_name]
    set cell_name [regsub {^sg13g2_} $master_name {}]
    set inst [odb::dbInst_create $::block $master ${prefix}_${cell_name}_$slot]
    set tie_net [lindex $tie_nets [expr {[regexp {mux|df} $master_name] ? 1 : 0}]]

    # Tie every input, the flop's clock pin included, which is of type CLOCK
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    $inst setOrient $orient
    $inst setLocation $cursor $sy
    $inst setPlacementStatus FIRM
    set cursor [expr {$cursor + [$master getWidth]}]
    incr slot
  }
  lappend ::groups [list [expr {$sx + $::group_width / 2}] [expr {$sy + 1890}] $reason]
}

# Lay the regular grid over the core, moving points that fall on a macro
set pitch [expr {round($spare_pitch * $dbu)}]
set half [expr {$pitch / 2}]
for {set y [expr {[$core yMin] + $half}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $half}]} {$x < [$core xMax]} {incr x $pitch} {
    add_group $x $y grid
  }
}
set grid_groups [llength $groups]

# Add groups along the pin channels and the gaps between macro columns
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set step [expr {round(($spare_pitch - 10.0) * $dbu)}]
foreach upper $macro_boxes {
  foreach lower $macro_boxes {
    lassign $upper ux0 uy0 ux1 uy1
    lassign $lower lx0 ly0 lx1 ly1
    set gap [expr {$uy0 - $ly1}]
    if {$ux0 == $lx0 && $gap > 2 * $macro_halo * $dbu && $gap < 200 * $dbu} {
      set y [expr {($uy0 + $ly1) / 2}]
      for {set x [expr {$ux0 + $step / 2}]} {$x < $ux1} {incr x $step} {
        add_group $x $y channel
      }
    }
  }
}
foreach west $macro_boxes {
  foreach east $macro_boxes {
    lassign $west wx0 wy0 wx1 wy1
    lassign $east ex0 ey0 ex1 ey1
    set gap [expr {$ex0 - $wx1}]
    if {$gap > 0 && $gap < 200 * $dbu && $wy1 > $ey0 && $ey1 > $wy0} {
      set x [expr {($ex0 + $wx1) / 2}]
      for {set y [expr {max($wy0, $ey0)}]} {$y < min($wy1, $ey1)} {incr y $step} {
        add_group $x $y column
      }
    }
  }
}

# Add groups along each pad band
set band [expr {round($pad_band / 2 * $dbu)}]
for {set offset $half} {$offset < [$core dx]} {incr offset $step} {
  add_group [expr {[$core xMin] + $offset}] [expr {[$core yMin] + $band}] band
  add_group [expr {[$core xMin] + $offset}] [expr {[$core yMax] - $band}] band
}
for {set offset $half} {$offset < [$core dy]} {incr offset $step} {
  add_group [expr {[$core xMin] + $band}] [expr {[$core yMin] + $offset}] band
  add_group [expr {[$core xMax] - $band}] [expr {[$core yMin] + $offset}] band
}

# Close any hole in the cover, sampling every row
set reach [expr {round(($spare_pitch - 8.0) * $dbu)}]
set sample_step [expr {round(10.0 * $dbu)}]
set holes 0
foreach row $rows {
  lassign $row x0 y0 x1 y1
  set yc [expr {($y0 + $y1) / 2}]
  for {set x $x0} {$x <= $x1} {incr x $sample_step} {
    set covered 0
    foreach group $groups {
      lassign $group gx gy
      if {abs($gx - $x) + abs($gy - $yc) <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      add_group $x $yc hole
      incr holes
    }
  }
}

# Keep the spares from optimization; flops stay free for the tree builder
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![string match *dfrbpq* $name]} {
    set_dont_touch [get_cells $name]
    incr kept
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_? [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

set counts [dict create]
foreach group $groups {
  dict incr counts [lindex $group 2]
}
puts "spare groups: [llength $groups] ($counts), [expr {[llength $groups] * [llength $spare_masters]}] spare cells and [expr {2 * [llength $groups]}] tie cells"
puts "kept from optimization: $kept gates and ties"

# Write the spare map for the hand-off
set map [open $build_dir/spare_cells.csv w]
puts $map "group,kind,x_um,y_um"
set index 0
foreach group $groups {
  lassign $group gx gy reason
  puts $map [format "spare_%03d,%s,%.2f,%.2f" $index $reason [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}]]
  incr index
}
close $map

save_stage 5_spares
