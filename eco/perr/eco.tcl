# PERR# of the bridge's own writes, in metal

source [file join [file dirname [info script]] .. .. flow setup.tcl]
set eco_dir $::env(ECO_BUILD)
set started [clock seconds]
file mkdir $eco_dir
open_stage zillah_chip propagated
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Index the registers by their RTL names, which the database holds with
# escaped brackets
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> rtl_name]} {
    dict set registers $rtl_name $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the 1.0 database"
  }
  return [dict get $::registers $name]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the 1.0 logic that the change joins
set perr_n [pad_net pci_perr_n p2c]
set perr_pad [port_pad pci_perr_n]
set master_state {}
foreach bit {0 1 2} {
  lappend master_state [register "u_core.u_pci_master.state_q\[$bit\]"]
}
set retry [register u_core.u_pci_master.retry_q]
set abort [register u_core.u_pci_master.error_q]
set read_pointer [register {u_core.u_pci_cdc.u_master_request.read_bin[0]}]
set kind_entry0 [register {u_core.u_pci_cdc.u_master_request.storage[0][68]}]
set kind_entry1 [register {u_core.u_pci_cdc.u_master_request.storage[1][68]}]
set toggle [register {u_core.u_pci_cdc.event_toggle[0]}]
set id_select [register {u_core.u_cfg_regs.select[0]}]
set read_wait [register u_core.u_cfg_regs.read_wait]
set read_data0 [register {u_core.u_cfg_regs.hrdata[0]}]
set read_data1 [register {u_core.u_cfg_regs.hrdata[1]}]

# Check the toggle's next state, Q xor the parity event
set toggle_xor [driver_of [pin_net $toggle D]]
if {[[$toggle_xor getMaster] getName] ne "sg13g2_xor2_1"} {
  error "event toggle is fed by [[$toggle_xor getMaster] getName], not an XOR"
}
set toggle_q [pin_net $toggle Q]
set event_pin {}
foreach pin {A B} {
  if {[pin_net $toggle_xor $pin] ne $toggle_q} {
    set event_pin $pin
  }
}
if {$event_pin eq "" || [pin_net $toggle_xor [expr {$event_pin eq "A" ? "B" : "A"}]] ne $toggle_q} {
  error "the event toggle's XOR does not take the toggle's own output"
}
set parity_event [pin_net $toggle_xor $event_pin]
puts "eco: parity event [$parity_event getName] enters [$toggle_xor getName]/$event_pin"

# Find the master's decode of its turnaround state (state_q 3'b011), which
# 1.0 keeps inverted for the IRDY# drive: a NAND2B of state_q[1] and of a
# NAND2 of state_q[0] and the inverted state_q[2]. The window takes it
# there, because state_q[1] already drives the fanout limit of eight pins.
lassign $master_state state0 state1 state2
set turnaround_n {}
foreach iterm [[pin_net $state1 Q] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "sg13g2_nand2b_1" || [[$iterm getMTerm] getName] ne "B"} {
    continue
  }
  set low [driver_of [pin_net $inst A_N]]
  if {[[$low getMaster] getName] ne "sg13g2_nand2_1"} {
    continue
  }
  set low_inputs [list [pin_net $low A] [pin_net $low B]]
  set state2_n {}
  foreach net $low_inputs {
    set driver [driver_of $net]
    if {[[$driver getMaster] getName] eq "sg13g2_inv_1" && [pin_net $driver A] eq [pin_net $state2 Q]} {
      set state2_n $net
    }
  }
  if {$state2_n ne {} && [pin_net $state0 Q] in $low_inputs} {
    set turnaround_n [pin_net $inst Y]
    set turn_decode $inst
  }
}
if {$turnaround_n eq {}} {
  error "no decode of the master's turnaround state in the 1.0 netlist"
}
puts "eco: turnaround decode [$turn_decode getName], inverted, on [$turnaround_n getName]"

# List the unused spare gates, whose inputs are all on tie nets
set spare_masters_used {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1}
set free_spares {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match spare_* [$inst getName]] || $master ni $spare_masters_used} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_*_tie_?_net [[$iterm getNet] getName]]} {
      set tied 0
    }
  }
  if {$tied} {
    lappend free_spares $inst
  }
}
puts "eco: [llength $free_spares] unused spare gates"

# Take the unused spare of a master nearest to a point, and wire it
set used_rows {}
set tie_nets [dict create]
set touched [dict create]
set eco_nets [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}
proc eco_net {name} {
  if {[dict exists $::eco_nets $name]} {
    return [dict get $::eco_nets $name]
  }
  set net [odb::dbNet_create $::block eco_perr_$name]
  dict set ::eco_nets $name $net
  return $net
}
proc take_spare {master point function inputs output} {
  lassign $point x y
  set best {}
  set best_distance 1e18
  foreach inst $::free_spares {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no unused $master left for $function"
  }
  set ::free_spares [lsearch -all -inline -not -exact $::free_spares $best]

  # Release the spare and its tie nets from the hold that placement set,
  # since a used spare is a functional cell
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
      [$iterm getNet] setDoNotTouch 0
      dict set ::tie_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  foreach {pin net} $inputs {
    set iterm [$best findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
  }
  set iterm [$best findITerm [lindex $output 0]]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [lindex $output 1]
  touch [lindex $output 1]
  lassign [$best getLocation] lx ly
  set group [join [lrange [split [$best getName] _] 0 1] _]
  lappend ::used_rows [list [$best getName] $master $group [expr {$lx / double($::dbu)}] [expr {$ly / double($::dbu)}] \
    $function [expr {$best_distance / double($::dbu)}]]
  puts [format "eco: %-28s %-16s at (%7.1f, %7.1f) um, %5.1f um from its logic, for %s" [$best getName] $master \
    [expr {$lx / double($::dbu)}] [expr {$ly / double($::dbu)}] [expr {$best_distance / double($::dbu)}] $function]
  return $best
}
proc middle {args} {
  set sx 0
  set sy 0
  foreach inst $args {
    lassign [centre $inst] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $args]}] [expr {$sy / [llength $args]}]]
}

# Move a sink pin from one net to another
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Open the routes for edits
set_routing_layers -signal $route_layers -clock $route_layers
set_routing_adjustments
global_route -start_incremental -allow_congestion

# Qualify the write, beside the master's registers and the request FIFO
set gate_clean [take_spare sg13g2_nor2_1 [middle $retry $abort] "no retry and no abort" \
  [list A [pin_net $retry Q] B [pin_net $abort Q]] [list Y [eco_net clean]]]
set gate_write [take_spare sg13g2_mux2_1 [middle $kind_entry0 $kind_entry1 $read_pointer] "write, request kind bit 0" \
  [list A0 [pin_net $kind_entry0 Q] A1 [pin_net $kind_entry1 Q] S [pin_net $read_pointer Q]] [list X [eco_net write]]]
set gate_clean_write [take_spare sg13g2_nand2_1 [middle $gate_clean $gate_write] "clean write" \
  [list A [eco_net clean] B [eco_net write]] [list Y [eco_net clean_write_n]]]

# Delay PERR# with spare inverters along its route from the pad, an even
# number of them, because a metal-only change cannot add delay cells.
# Without them the routed chip missed hold at the fast corner by 0.08 ns.
# Each inverter with its 150 um of wire adds about 0.1 ns there and 0.35 ns
# of setup at the slow corner, so four leave margin at both corners.
set seen_point [middle $gate_clean_write $turn_decode]
set perr_delay_stages 4
set stage_pitch [expr {round($spare_pitch * $dbu)}]
lassign $seen_point seen_x seen_y
lassign [centre $perr_pad] pad_x pad_y
set hop [expr {abs($pad_x - $seen_x) + abs($pad_y - $seen_y)}]
set perr_delayed $perr_n
for {set stage $perr_delay_stages} {$stage >= 1} {incr stage -1} {
  set fraction [expr {double($stage * $stage_pitch) / $hop}]
  set point [list [expr {round($seen_x + $fraction * ($pad_x - $seen_x))}] [expr {round($seen_y + $fraction * ($pad_y - $seen_y))}]]
  take_spare sg13g2_inv_1 $point "PERR# hold delay, stage $stage" [list A $perr_delayed] [list Y [eco_net perr_delay_$stage]]
  set perr_delayed [eco_net perr_delay_$stage]
}

# Sample PERR# in the turnaround and add it to the parity event. A mux
# with its select on one data input is an OR gate.
set gate_seen [take_spare sg13g2_mux2_1 $seen_point "no PERR# or no clean write" \
  [list S $perr_delayed A0 [eco_net clean_write_n] A1 $perr_delayed] [list X [eco_net seen_n]]]
set gate_window [take_spare sg13g2_nor2_1 [middle $gate_seen $turn_decode] "PERR# in the turnaround" \
  [list A [eco_net seen_n] B $turnaround_n] [list Y [eco_net window]]]
set gate_event [take_spare sg13g2_mux2_1 [middle $toggle_xor [driver_of $parity_event]] "parity event or PERR#" \
  [list S [eco_net window] A0 $parity_event A1 [eco_net window]] [list X [eco_net parity_event]]]
move_pin $toggle_xor $event_pin [eco_net parity_event]

# Clear ID bit 0 and set bit 1 whenever the ID is read
set load0 [pin_net $read_data0 D]
set load1 [pin_net $read_data1 D]
set gate_id [take_spare sg13g2_nand2_1 [middle $read_wait $id_select] "ID read" \
  [list A [pin_net $read_wait Q] B [pin_net $id_select Q]] [list Y [eco_net id_read_n]]]
set gate_bit0 [take_spare sg13g2_mux2_1 [middle $read_data0 $gate_id] "ID bit 0 cleared" \
  [list S [eco_net id_read_n] A0 [eco_net id_read_n] A1 $load0] [list X [eco_net read_data0]]]
move_pin $read_data0 D [eco_net read_data0]
set gate_bit1_n [take_spare sg13g2_inv_1 [middle $read_data1 [driver_of $load1]] "ID bit 1, inverted load" \
  [list A $load1] [list Y [eco_net load1_n]]]
set gate_bit1 [take_spare sg13g2_nand2_1 [middle $read_data1 $gate_id] "ID bit 1 set" \
  [list A [eco_net load1_n] B [eco_net id_read_n]] [list Y [eco_net read_data1]]]
move_pin $read_data1 D [eco_net read_data1]

global_connect

# Hold the tie nets of the used spares again for the spares still on them
dict for {name net} $tie_nets {
  $net setDoNotTouch 1
}

# Take the wires off every net whose pins changed, and route them anew
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires taken off"
# Cure antenna violations of the new routes with metal bridges alone, since
# a diode would change the layers below Metal1
set_dont_use sg13g2_antennanp
global_route -end_incremental -allow_congestion
detailed_route -bridge_antennas -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $eco_dir/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_placement
check_antennas -report_file $eco_dir/eco_antenna.rpt

# Stop on a touched net that the router left without wires
set unrouted {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] touched nets have no wires after routing, the first [lindex $unrouted 0]"
}

# Write the chip, its netlist and the list of used spares
global_connect
write_db $eco_dir/zillah_chip.odb
write_def $eco_dir/zillah_chip.def
write_verilog -remove_cells [concat $decap_masters $fill_masters] $eco_dir/zillah_chip.v
write_sdc $eco_dir/zillah_chip.sdc
set list [open $eco_dir/spares_used.csv w]
puts $list "cell,master,group,x_um,y_um,function,distance_um"
foreach row $used_rows {
  lassign $row cell master group x y function distance
  puts $list [format "%s,%s,%s,%.2f,%.2f,\"%s\",%.1f" $cell $master $group $x $y $function $distance]
}
close $list
puts "eco: [llength $used_rows] spare cells used, listed in $eco_dir/spares_used.csv"

# Time the new paths on the router's extraction at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/zillah_chip.spef
read_spef $eco_dir/zillah_chip.spef
foreach corner {slow fast} delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -corner $corner -through [get_pins [$gate_seen getName]/S]] {
    puts [format "eco: %s %s, PERR# to the event toggle: slack %.3f ns" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
      [get_property $path slack]]
  }
  foreach gate [list $gate_clean $gate_write $gate_id $gate_bit1_n] {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -through [get_pins -quiet [list [$gate getName]/Y [$gate getName]/X]]] {
      puts [format "eco: %s %s through %s: slack %.3f ns to %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
        [$gate getName] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}
report_corners eco
puts [format "eco: took %d s" [expr {[clock seconds] - $started}]]
