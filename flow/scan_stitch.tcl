# Scan chain stitching by location

source [file dirname [info script]]/setup.tcl
open_stage 6_global

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

# Sort scan flops by clock, edge and place
set domains [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq {}} {
    error "scan flop [$inst getName] has no clock from a pad"
  }
  lassign $source clock inverted
  dict lappend domains $clock/$inverted $inst
}
dict for {key flops} $domains {
  puts [format "scan flops on %-14s %6d" $key [llength $flops]]
}
foreach key [dict keys $domains] {
  if {$key ni {core_clk/0 core_clk/1 pci_clk/0}} {
    error "scan flops on an unexpected clock: $key"
  }
}

# Order flops along serpentine stripes across the core
set stripe [expr {round(60.0 * $dbu)}]
proc serpentine {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $::stripe}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Cut an ordered list into balanced chains
proc cut_chains {ordered count} {
  set total [llength $ordered]
  set chains {}
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set end [expr {($total * ($index + 1)) / $count}]
    lappend chains [lrange $ordered $start [expr {$end - 1}]]
    set start $end
  }
  return $chains
}

# Build the core chains with the falling-edge capture registers at the head of chain 0
set falling [serpentine [expr {[dict exists $domains core_clk/1] ? [dict get $domains core_clk/1] : {}}]]
set rising [serpentine [dict get $domains core_clk/0]]
set core_total [expr {[llength $falling] + [llength $rising]}]
set core_chains [cut_chains [concat $falling $rising] $scan_chains_core]
set pci_chains [cut_chains [serpentine [dict get $domains pci_clk/0]] $scan_chains_pci]
set chains [concat $core_chains $pci_chains]

# Keep chain ends off the first stage of a synchronizer
set fixed_ends 0
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set last [expr {[llength $chain] - 1}]
  if {[string match *stage1* [[lindex $chain $last] getName]]} {
    for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
      if {![string match *stage1* [[lindex $chain $other] getName]]} {
        break
      }
    }
    set moved [lindex $chain $other]
    set chain [lreplace $chain $other $other]
    lappend chain $moved
    lset chains $index $chain
    incr fixed_ends
  }
}
puts "chain ends moved off synchronizer first stages: $fixed_ends"

# Put a new cell at the core edge in front of a pad
proc place_near {inst pad} {
  set core [$::block getCoreArea]
  set box [$pad getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Find the multiplexer pin that a tie cell holds for a scan output, or return
# nothing where synthesis folded the tie into the pad's output logic
proc scan_out_tie_pin {port} {
  set net [[[port_pad $port] findITerm c2p] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      break
    }
    set next {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        foreach source [[$iterm getNet] getITerms] {
          if {[$source isOutputSignal] && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
            return $iterm
          }
        }
        if {$next eq {}} {
          set next [$iterm getNet]
        }
      }
    }
    set net $next
  }
  return {}
}

# Hand a chain's last flop to its scan output pad
proc connect_scan_out {port chain_net index} {
  set pin [scan_out_tie_pin $port]
  if {$pin ne {}} {
    set tie_net [$pin getNet]
    $pin disconnect
    $pin connect $chain_net
    if {[llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    return tie
  }

  # Rebuild the test multiplexer in front of the pad, as the pad logic has it
  set pad [port_pad $port]
  set output [$pad findITerm c2p]
  set functional [$output getNet]
  set muxed [odb::dbNet_create $::block scan_out_$index]
  set mux [odb::dbInst_create $::block [$::db findMaster sg13g2_mux2_1] scan_out_mux_$index]
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect $chain_net
  [$mux findITerm S] connect [pad_net test_mode p2c]
  [$mux findITerm X] connect $muxed
  $output disconnect
  $output connect $muxed
  place_near $mux $pad
  return multiplexer
}

# Find the scan enable by name, else build it from the test pads. Synthesis
# drops the enable when nothing reads it, and pci_req_n[0] alone would shift
# the chains in functional mode, so the gate with test_mode is rebuilt here.
set scan_en [find_net {*u_core[./]scan_en}]
if {$scan_en eq {} || [llength [$scan_en getITerms]] == 0} {
  set scan_en [odb::dbNet_create $block scan_enable]
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] scan_enable_gate]
  [$gate findITerm A] connect [pad_net test_mode p2c]
  [$gate findITerm B] connect [pad_net {pci_req_n[0]} p2c]
  [$gate findITerm X] connect $scan_en
  place_near $gate [port_pad {pci_req_n[0]}]
}
puts "scan enable net: [$scan_en getName]"

# Tie high the reset of each lockup latch
set tie_high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
set tie_high_net [odb::dbNet_create $block scan_lockup_tie_net]
[$tie_high findITerm L_HI] connect $tie_high_net

# Stitch each chain: scan input, flops in order, lockup at an edge change, scan output
set lockups 0
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set previous [find_net "*u_core\[./\]scan_in\\\[$index\\\]"]
  if {$previous eq {} || [llength [$previous getITerms]] == 0} {
    set previous [pad_net "pci_ad\[$index\]" p2c]
  }
  set previous_falling 0
  foreach inst $chain {
    set is_falling [expr {[lsearch -exact $falling $inst] >= 0}]
    if {$previous_falling && !$is_falling} {
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_$index]
      set latch_net [odb::dbNet_create $block scan_lockup_${index}_q]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$inst findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $tie_high_net
      [$latch findITerm Q] connect $latch_net
      lassign [$inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set previous $latch_net
      incr lockups
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_en
    set q [$inst findITerm Q]
    if {[$q getNet] == "NULL"} {
      $q connect [odb::dbNet_create $block [$inst getName]_scan_q]
    }
    set previous [$q getNet]
    set previous_falling $is_falling
  }

  # Hand the chain's last flop to the test multiplexer
  set how [connect_scan_out "pci_ad\[[expr {$index + 8}]\]" $previous $index]
  set clock [expr {$index < $scan_chains_core ? "core_clk" : "pci_clk"}]
  puts [format "chain %d on %-8s %5d flops, in pci_ad\[%d\], out pci_ad\[%d\] by %s, last %s" $index $clock \
    [llength $chain] $index [expr {$index + 8}] $how [[lindex $chain end] getName]]
}
# Put the tie cell beside the last lockup latch, or drop it if none was needed
if {$lockups} {
  $tie_high setLocation {*}[$latch getLocation]
  $tie_high setPlacementStatus PLACED
} else {
  odb::dbInst_destroy $tie_high
  odb::dbNet_destroy $tie_high_net
}
puts "lockup latches: $lockups"

# Write the chain order, with each register's clock edge, for the shift
# simulation and the checks
set order [open $build_dir/scan_chains.txt w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  foreach inst [lindex $chains $index] {
    set edge [expr {[lsearch -exact $falling $inst] >= 0 ? "fall" : "rise"}]
    puts $order "$index [$inst getName] $edge"
  }
}
close $order

save_stage 7_stitch
