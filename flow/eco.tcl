# Timing repair on the routed chip

source [file dirname [info script]]/setup.tcl
open_stage 12_droute propagated
set block [ord::get_db_block]
set started [clock seconds]

# Print setup and hold between registers at both corners
proc report_registers {label} {
  foreach corner {slow fast} {
    lassign [register_slack $corner max $::eco_setup_margin] setup setup_failing
    lassign [register_slack $corner min $::hold_margin] hold hold_failing
    puts [format "%s %s: between registers setup %.3f ns (%d ends under %.2f), hold %.3f ns (%d ends under %.2f)" \
      $label $corner $setup $setup_failing $::eco_setup_margin $hold $hold_failing $::hold_margin]
  }
}

# Extract the routed wires and time each corner on its own scaled copy
proc read_routed_parasitics {name} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::build_dir/$name.spef
  write_corner_parasitics $::build_dir/$name.spef $::build_dir/$name
  read_spef -corner slow $::build_dir/$name/slow_1p08V_125C.spef
  read_spef -corner fast $::build_dir/$name/fast_1p32V_m40C.spef
}

read_routed_parasitics 13_eco_before
report_corners 13_eco_before
report_registers 13_eco_before

# Count what the pads leave. The board sets their budgets, and no cell in
# the core buys that time back, so the repair leaves these paths alone.
lassign [pad_ports] pad_inputs pad_outputs
foreach corner {slow fast} {
  puts [format "13_eco_before %s: pad paths left to the board, %d ends under setup, %d under hold" $corner \
    [pad_failures $corner max] [pad_failures $corner min]]
}
set_false_path -from $pad_inputs
set_false_path -to $pad_outputs

# Stop here, with the routed chip saved as it is, when nothing between
# registers misses its margin
lassign [register_slack slow max $eco_setup_margin] setup_before setup_failing
lassign [register_slack fast min $hold_margin] hold_fast hold_fast_failing
lassign [register_slack slow min $hold_margin] hold_slow hold_slow_failing
if {$setup_failing + $hold_fast_failing + $hold_slow_failing == 0} {
  puts "13_eco: nothing to fix between registers, the routed chip is saved unchanged"

  # Date the copies now, because a copy keeps its source's date and make
  # would then redo this stage at every call
  foreach {from to} {12_droute.odb 13_eco.odb 12_droute.def 13_eco.def 13_eco_before.spef 13_eco.spef} {
    file copy -force $build_dir/$from $build_dir/$to
    file mtime $build_dir/$to [clock seconds]
  }
  write_corner_parasitics $build_dir/13_eco.spef $build_dir/13_eco
  puts "saved stage 13_eco"
  exit
}

# Lay decap into a run of plain fill cells, widest cells first, if the run
# is wide enough for one. The filler placement left such a run in a gap
# that the repair had reshaped, where the decap check wants decap.
proc lay_decap {run} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set smallest [[$db findMaster [lindex $::decap_masters end]] getWidth]
  lassign [lindex $run 0] x y width first
  set orient [$first getOrient]
  set status [$first getPlacementStatus]
  set run_width 0
  foreach cell $run {
    incr run_width [lindex $cell 2]
  }
  if {$run_width < $smallest} {
    return 0
  }
  foreach cell $run {
    odb::dbInst_destroy [lindex $cell 3]
  }
  foreach name [concat $::decap_masters $::fill_masters] {
    set master [$db findMaster $name]
    while {[$master getWidth] <= $run_width} {
      set inst [odb::dbInst_create $block $master ECO_FILL_[incr ::eco_fill_count]]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      incr x [$master getWidth]
      incr run_width -[$master getWidth]
    }
  }
  return 1
}

puts "13_eco: $setup_failing ends under setup, [expr {$hold_fast_failing + $hold_slow_failing}] under hold to repair"

# Return an end's worst setup slack
proc end_slack {end} {
  return [get_property [lindex [find_timing_paths -to $end] 0] slack]
}

# Return the library's larger drives of a cell's kind, smallest first
proc larger_masters {master} {
  if {![regexp {^sg13g2_(.+)_(\d+)$} $master -> kind drive]} {
    return {}
  }
  set larger {}
  foreach cell [get_lib_cells -quiet sg13g2_${kind}_*] {
    set name [get_property $cell name]
    if {[regexp "^sg13g2_${kind}_(\\d+)\$" $name -> size] && $size > $drive && $name ni $larger} {
      lappend larger $name
    }
  }
  return [lsort -dictionary $larger]
}

# Size up the cells on paths between registers that are under the sizing
# margin, one at a time, keeping each size that gains most for its path.
# The repair left an SRAM read at -0.142 ns whose one-drive buffer carried
# 240 um of wire, where a buffer of drive 4 gained 0.32 ns, and a branch
# target path of weak logic cells after it.
proc size_up_paths {label} {
  set sized 0
  foreach path [find_timing_paths -path_delay max -slack_max $::eco_sizing_margin -group_path_count 200 \
                  -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[llength [get_ports -quiet [get_full_name $start]]] || [llength [get_ports -quiet [get_full_name $end]]]} {
      continue
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^sg13g2_(s?df|dl|s?lgcp|sighold)} $master]} {
        continue
      }
      set best_master $master
      set best_slack [end_slack $end]
      foreach larger [larger_masters $master] {
        replace_cell $cell $larger
        set slack [end_slack $end]
        if {$slack > $best_slack} {
          set best_slack $slack
          set best_master $larger
        }
      }
      replace_cell $cell $best_master
      if {$best_master ne $master} {
        incr sized
        puts [format "%s: %s %s to %s, %s now %.3f ns" $label [get_full_name $cell] $master $best_master \
          [get_full_name $end] $best_slack]
      }
    }
  }
  return $sized
}

# Repair in rounds, each on the wires that the last one routed, because the
# new routes of the sized cells' nets read up to 0.08 ns worse than the
# estimate that the sizing went by. Stop once setup and hold between
# registers meet the sizing and hold margins, or once a round gains nothing.
set_routing_layers -signal $route_layers -clock $route_layers
set_routing_adjustments
if {[llength $eco_opt_config]} {
  set_opt_config {*}$eco_opt_config
}
set eco_fill_count 0
set round 0
while {$round < $eco_rounds} {
  incr round
  set label "13_eco round $round"

  # Note each cell's master and place, so that the changed ones can be found
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Free the rows of decap and fill, which the repair needs for new and larger cells
  set freed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [concat $decap_masters $fill_masters]} {
      odb::dbInst_destroy $inst
      incr freed
    }
  }
  puts "$label: removed $freed decap and fill cells"

  # Repair setup in the first round alone, size the cells left under the
  # margin, then repair hold, with the routes open for edits. A second setup
  # repair inserted 4,048 buffers and took the worst end from -0.023 to
  # -0.178 ns for fewer failing ends, so later rounds only size.
  global_route -start_incremental -allow_congestion
  if {$round == 1} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
      {*}$eco_repair_options
  }
  puts "$label: [size_up_paths $label] cells sized up on paths between registers"
  repair_timing -hold -hold_margin $hold_margin {*}$eco_repair_options {*}$eco_hold_options

  # Legalize the new and resized cells alone, with every other cell locked
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  puts "$label: [llength $changed] new, resized or moved cells"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off every net of a changed cell, so that the router lays them anew
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "$label: [dict size $touched] nets touched, $destroyed wires taken off"

  # Fill the rows again before routing, because decap cells added after
  # routing break the Metal1 spacing rule M1.b
  filler_placement [concat $decap_masters $fill_masters]
  set fill_rows {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_masters} {
      lassign [$inst getLocation] x y
      dict lappend fill_rows $y [list $x $y [$master getWidth] $inst]
    }
  }
  set mended 0
  dict for {y cells} $fill_rows {
    set run {}
    set run_end {}
    foreach cell [lsort -integer -index 0 $cells] {
      if {[lindex $cell 0] != $run_end && [llength $run]} {
        incr mended [lay_decap $run]
        set run {}
      }
      lappend run $cell
      set run_end [expr {[lindex $cell 0] + [lindex $cell 2]}]
    }
    incr mended [lay_decap $run]
  }
  puts "$label: decap laid into $mended runs of plain fill"
  global_connect
  check_placement

  # Route the touched nets
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $build_dir/13_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

  # Stop on any signal net that the router left without wires, since the
  # repair takes the wires off nets that it only tried
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "[llength $unrouted] nets have no wires after routing, the first [lindex $unrouted 0]"
  }

  # Time the round on its own extraction
  read_routed_parasitics 13_eco
  report_registers "13_eco_after round $round"
  lassign [register_slack slow max $eco_sizing_margin] setup_after setup_failing
  lassign [register_slack fast min $hold_margin] hold_fast hold_fast_failing
  lassign [register_slack slow min $hold_margin] hold_slow hold_slow_failing
  puts [format "%s: setup between registers %.3f ns after %.3f ns, %d ends under %.2f, %d under hold" $label \
    $setup_after $setup_before $setup_failing $eco_sizing_margin [expr {$hold_fast_failing + $hold_slow_failing}]]
  if {$setup_failing + $hold_fast_failing + $hold_slow_failing == 0 || $setup_after <= $setup_before} {
    break
  }
  set setup_before $setup_after
}
check_antennas -report_file $build_dir/13_eco_antenna.rpt
save_stage 13_eco
report_registers 13_eco_after
puts [format "13_eco: %d rounds of repair and routing took %d s" $round [expr {[clock seconds] - $started}]]
