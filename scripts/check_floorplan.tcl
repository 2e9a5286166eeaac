# Floorplan and scan check of the placed chip
#
# openroad -exit -no_init scripts/check_floorplan.tcl, with CHECK_DEF set to the
# placed DEF and, for a test of the check itself, CHECK_EDIT set to a script
# that spoils the design after it is read.

source [file join [file dirname [info script]] .. flow setup.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

# Print one check and count a miss
proc verdict {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / $::dbu}]
}

# Die set by the ring
set ring_die [expr {2 * ($io_offset + $io_length) + 25 * $io_pitch - ($io_pitch - $io_width) + 2 * $io_end_gap}]
verdict die [expr {abs([microns [$die dx]] - $ring_die) < 0.01 && abs([microns [$die dy]] - $ring_die) < 0.01}] \
  [format "%.2f by %.2f um, ring needs %.2f" [microns [$die dx]] [microns [$die dy]] $ring_die]

# Utilization at or under the target
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] in $sram_masters} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization <= $utilization_target}] \
  [format "%.1f%% of %.0f um2 (cells %.0f, macros %.0f), target %.0f%%" [expr {100 * $utilization}] \
    $core_area $cell_area $macro_area [expr {100 * $utilization_target}]]

# Placement of every cell and macro
set unplaced 0
foreach inst [concat $cells $macros] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict placed [expr {$unplaced == 0}] "$unplaced of [llength [concat $cells $macros]] cells and macros unplaced"

# Macro count and keep-outs. Global placement is not legal yet and puts
# cells, timing buffers among them, on the macros, so the keep-outs are held
# after detailed placement only (CHECK_GLOBAL=1 marks the earlier stage).
verdict macros [expr {[llength $macros] == 10}] "[llength $macros] SRAMs"
if {[info exists ::env(CHECK_GLOBAL)] && $::env(CHECK_GLOBAL)} {
  puts "SKIP keep_outs: judged after detailed placement"
} else {
  set halo [expr {round($macro_halo * $dbu)}]
  set intruders 0
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
        incr intruders
        if {$intruders <= 5} {
          puts "  [$cell getName] lies in the keep-out of [$macro getName]"
        }
      }
    }
  }
  verdict keep_outs [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"
}

# Macros legal: placed, inside the core, on the manufacturing grid and clear of each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set illegal 0
foreach macro $macros {
  set box [$macro getBBox]
  set problems {}
  if {![$macro isFixed]} {
    lappend problems "status [$macro getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other != $macro && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]
        && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[llength $problems]} {
    puts "  [$macro getName]: [join $problems {, }]"
    incr illegal
  }
}
verdict macros_legal [expr {$illegal == 0}] "$illegal illegal macros"

# Every supply pin of every cell, macro and pad on a supply net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr loose
      if {$loose <= 5} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
set unwired {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    lappend unwired $name
  }
}
verdict supplies [expr {$loose == 0 && [llength $unwired] == 0}] \
  "$loose supply pins unconnected, grid missing on: [expr {[llength $unwired] ? $unwired : {none}}]"

# Pin edges face a channel of their minimum width, and no macro sits in a pad band
set facing_misses 0
set band_misses 0
foreach macro $macros {
  set box [$macro getBBox]
  set width [microns [$box getDX]]
  set need [expr {$width > 600 ? [dict get $pin_channel_min 784] : [dict get $pin_channel_min 417]}]
  set orient [$macro getOrient]
  if {$orient eq "R0" || $orient eq "MY"} {
    set y0 [expr {[$box yMin] - round($need * $dbu)}]
    set y1 [$box yMin]
  } elseif {$orient eq "MX" || $orient eq "R180"} {
    set y0 [$box yMax]
    set y1 [expr {[$box yMax] + round($need * $dbu)}]
  } else {
    puts "  [$macro getName] is turned $orient, so its pins leave the channel rows"
    incr facing_misses
    continue
  }
  set clear [expr {$y0 >= [$core yMin] && $y1 <= [$core yMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other != $macro && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]
        && [$other_box yMax] > $y0 && [$other_box yMin] < $y1} {
      set clear 0
    }
  }
  if {!$clear} {
    puts "  [$macro getName] ($orient) has no $need um channel in front of its pins"
    incr facing_misses
  }
  set band [expr {round(($pad_band - 0.48) * $dbu)}]
  if {[$box xMin] - [$core xMin] < $band || [$core xMax] - [$box xMax] < $band
      || [$box yMin] - [$core yMin] < $band || [$core yMax] - [$box yMax] < $band} {
    puts "  [$macro getName] stands in a pad band"
    incr band_misses
  }
}
verdict macro_orientation [expr {$facing_misses == 0}] "$facing_misses macros without a pin channel in front"
verdict pad_bands [expr {$band_misses == 0}] "$band_misses macros within $pad_band um of the core edge"

# Gaps between neighbouring macro columns
set narrow 0
set narrowest 1e9
foreach west $macros {
  foreach east $macros {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if {[$east_box xMin] >= [$west_box xMax] && [$east_box yMin] < [$west_box yMax] && [$east_box yMax] > [$west_box yMin]} {
      set gap [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
      set narrowest [expr {min($narrowest, $gap)}]
      if {$gap < $column_gap_min} {
        incr narrow
      }
    }
  }
}
verdict column_gaps [expr {$narrow == 0}] [format "narrowest %.2f um, minimum %.0f um" $narrowest $column_gap_min]

# Pad edges and order
set order_misses 0
foreach row {IO_SOUTH IO_WEST IO_NORTH IO_EAST} {
  set side [string tolower [string range $row 3 end]]
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [expr {$cy < [$core yMin] ? "south" : $cy > [$core yMax] ? "north" : $cx < [$core xMin] ? "west" : "east"}]
    if {$edge ne $side} {
      continue
    }
    set name {}
    foreach {kind kind_master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss} {
      if {$master eq $kind_master} {
        set name $kind
      }
    }
    if {$name eq {}} {
      set net [[$inst findITerm pad] getNet]
      set name [[lindex [$net getBTerms] 0] getName]
    }
    lappend found [list [expr {$side in {south north} ? $cx : $cy}] $name]
  }
  set names {}
  foreach item [lsort -integer -index 0 $found] {
    lappend names [lindex $item 1]
  }
  if {[join $names |] ne [join $pad_order($row) |]} {
    incr order_misses
    puts "  $side edge holds: $names"
  }
}
verdict pad_order [expr {$order_misses == 0}] "$order_misses edges out of order"

# An I/O filler between every two pads
set abutting 0
set pad_boxes {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend pad_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach first $pad_boxes {
  foreach second $pad_boxes {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    if {($ax1 == $bx0 && $ay0 == $by0) || ($ay1 == $by0 && $ax0 == $bx0)} {
      incr abutting
    }
  }
}
verdict pad_fillers [expr {$abutting == 0}] "$abutting pad pairs abut without a filler"

# Signal routing layers
set top_signal [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != 8} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && $layer ne "" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
      break
    }
  }
}
verdict routing_layers [expr {$signal_layers eq "Metal1-Metal5" && $high_wires == 0}] \
  "signals on $signal_layers, $high_wires nets above $top_signal"

# Return the loads of a net, looking through buffers and the inverter pairs
# that timing repair puts in
proc loads_through_buffers {net} {
  set loads {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
        if {$out ne "NULL" && $out ne ""} {
          lappend nets $out
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Trace the scan chains from their inputs
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set scan_total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr scan_total
  }
}
set chain_count [expr {$scan_chains_core + $scan_chains_pci}]
set traced 0
set crossing 0
set bad_heads 0
set bad_ends 0
set bad_outputs 0
set missing_lockups 0
array set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set net [find_net "*u_core\[./\]scan_in\\\[$index\\\]"]
  if {$net eq {} || [llength [$net getITerms]] == 0} {
    set net [pad_net "pci_ad\[$index\]" p2c]
  }
  set clocks {}
  set length 0
  set last {}
  set seen_rising 0
  set last_falling 0
  set last_lockup 0
  for {set step 0} {$step < 100000} {incr step} {
    set next {}
    foreach iterm [loads_through_buffers $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [[$inst getMaster] getName] in $scan_masters} {
        set next [list $inst Q]
      } elseif {$pin eq "D" && [[$inst getMaster] getName] eq $lockup_master} {
        set next [list $inst Q]
      }
    }
    if {$next eq {}} {
      break
    }
    lassign $next inst out
    if {[[$inst getMaster] getName] eq $lockup_master} {
      set last_lockup 1
    } else {
      lassign [clock_source [$inst findITerm CLK]] clock inverted
      dict set clocks $clock 1
      if {$inverted && $seen_rising} {
        incr bad_heads
      }
      if {!$inverted && $last_falling && !$last_lockup} {
        incr missing_lockups
      }
      set seen_rising [expr {$seen_rising || !$inverted}]
      set last_falling $inverted
      set last_lockup 0
      incr length
      set last $inst
    }
    set net [[$inst findITerm $out] getNet]
    if {$net eq "NULL" || $net eq ""} {
      break
    }
  }
  incr traced $length
  if {[dict size $clocks] != 1} {
    incr crossing
  }
  set clock [lindex [dict keys $clocks] 0]
  lappend lengths($clock) $length
  if {$last ne {} && [string match *stage1* [$last getName]]} {
    incr bad_ends
  }

  # The last flop must reach its scan output pad through the test multiplexer
  set reaches 0
  set target [port_pad "pci_ad\[[expr {$index + 8}]\]"]
  foreach iterm [loads_through_buffers $net] {
    set inst [$iterm getInst]
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        foreach load [loads_through_buffers [$out getNet]] {
          if {[$load getInst] == $target} {
            set reaches 1
          }
        }
      }
    }
  }
  if {!$reaches} {
    incr bad_outputs
  }
  puts [format "  chain %d: %d flops on %s" $index $length [join [dict keys $clocks] ,]]
}
verdict scan_chains [expr {$traced == $scan_total}] "$traced of $scan_total scan flops on $chain_count chains"
verdict scan_clocks [expr {$crossing == 0 && [llength [array names lengths]] == 2}] "$crossing chains cross clocks"
set spread_misses 0
foreach clock [array names lengths] {
  set sorted [lsort -integer $lengths($clock)]
  if {[lindex $sorted end] - [lindex $sorted 0] > 1} {
    incr spread_misses
  }
  puts "  $clock chain lengths: $lengths($clock)"
}
verdict scan_balance [expr {$spread_misses == 0 && [llength $lengths(core_clk)] == $scan_chains_core \
  && [llength $lengths(pci_clk)] == $scan_chains_pci}] "$spread_misses clocks with chains more than one flop apart"
verdict scan_edges [expr {$bad_heads == 0 && $missing_lockups == 0}] \
  "$bad_heads falling-edge flops behind rising ones, $missing_lockups edge changes without a lockup latch"
verdict scan_ends [expr {$bad_ends == 0}] "$bad_ends chains end on a synchronizer's first stage"
verdict scan_outputs [expr {$bad_outputs == 0}] "$bad_outputs chains miss their scan output pad"

puts "[expr {$failures == 0 ? {floorplan check passed} : "floorplan check failed: $failures misses"}]"
exit [expr {$failures == 0 ? 0 : 1}]
