# Core clock insertion delay and skew

# Read the routed chip at the slow corner with its parasitics
set def_file $::env(CHECK_DEF)
set spef_file $::env(CHECK_SPEF)
set sdc_file $::env(CHECK_SDC)
set insertion_limit 3.5
set skew_limit 0.6
source [file join [file dirname [info script]] chip_views.tcl]

puts "check_clock: reading $def_file"
read_chip_lefs
read_chip_libs slow
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
if {$spef_file ne "-"} {
  read_spef $spef_file
}
set_propagated_clock [all_clocks]

# Time the chip before reading pin arrivals, which crash the timer before then
report_worst_slack -max

# Collect the clock pins of every register, latch and SRAM but those on
# pci_clk and the spare flops, whose clocks are tied. A register that no
# clock reaches stays in the list and counts as a pin without an arrival.
set pci_registers {}
foreach register [all_registers -clock pci_clk] {
  dict set pci_registers [get_full_name $register] 1
}
set pins {}
foreach register [all_registers] {
  set name [get_full_name $register]
  if {[dict exists $pci_registers $name] || [string match spare_* $name]} {
    continue
  }
  foreach port [get_lib_pins -of_objects [get_lib_cells -of_objects $register]] {
    if {[get_property $port is_register_clock]} {
      lappend pins [get_full_name $register]/[get_property $port name]
    }
  }
}
set bist_pins {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] in $srams} {
    lappend bist_pins [get_full_name $inst]/A_BIST_CLK
  }
}
if {[llength $pins] == 0} {
  puts "check_clock: FAIL, no core_clk clock pins found"
  exit 1
}

# Sort the pins by the core_clk edge that clocks them, as the timer sees it.
# The BIST clock pin of an SRAM has no register role in the macro's timing
# view, but shares the gated clock of A_CLK, so it counts on the rising edge.
set pin_edge {}
foreach edge {rise fall} {
  foreach pin [all_registers -${edge}_clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $pin_edge $name]} {
      dict set pin_edge $name both
    } else {
      dict set pin_edge $name $edge
    }
  }
}
foreach name $bist_pins {
  foreach clock [get_property [get_pins $name] clocks] {
    if {[get_name $clock] eq "core_clk"} {
      dict set pin_edge $name rise
    }
  }
  lappend pins $name
}

# Mark the sinks behind the clock gates, through the buffers below each
# gate, with the escapes of the database's names taken out
set gated {}
set block [ord::get_db_block]
set nets {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
}
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach iterm [[lindex $nets $index] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    } else {
      dict set gated [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] 1
    }
  }
}

# Take each edge at the clock port as its ideal time, rising at zero and
# falling half a period later, as the constraints' waveform has it
set period [get_property [get_clocks core_clk] period]
set port_time(rise) 0.0
set port_time(fall) [expr {$period / 2.0}]
set pad_pin [get_pins u_pad_core_clk/pad]
puts [format "check_clock: core_clk period %.3f ns, at the pad pin rise %.3f ns, fall %.3f ns" $period \
  [get_property $pad_pin arrival_max_rise] [get_property $pad_pin arrival_max_fall]]

# Measure each pin from its own edge at the port. A pin sees the edge that
# clocks it as its later transition on a falling-edge sink and its earlier
# one on a rising-edge sink, because the two arrive half a period apart.
set missing 0
set ambiguous 0
set earliest 1e9
set latest -1e9
foreach edge {rise fall} {
  set count($edge) 0
  set edge_earliest($edge) 1e9
  set edge_latest($edge) -1e9
}
set gated_count 0
foreach name $pins {
  if {![dict exists $pin_edge $name]} {
    incr missing
    continue
  }
  set edge [dict get $pin_edge $name]
  if {$edge eq "both"} {
    puts "check_clock: $name is clocked on both edges"
    incr ambiguous
    continue
  }
  set pin [get_pins $name]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$edge eq "rise"} {
    set arrival [expr {min($rise, $fall)}]
  } else {
    set arrival [expr {max($rise, $fall)}]
  }
  set insertion [expr {$arrival - $port_time($edge)}]
  incr count($edge)
  if {[dict exists $gated $name]} {
    incr gated_count
  }
  if {$insertion < $edge_earliest($edge)} {
    set edge_earliest($edge) $insertion
    set edge_first($edge) $name
  }
  if {$insertion > $edge_latest($edge)} {
    set edge_latest($edge) $insertion
    set edge_last($edge) $name
  }
  if {$insertion < $earliest} {
    set earliest $insertion
    set first "$name ($edge)"
  }
  if {$insertion > $latest} {
    set latest $insertion
    set last "$name ($edge)"
  }
}

# Report each edge, then both together
set measured [expr {$count(rise) + $count(fall)}]
puts [format "check_clock: %d clock pins, %d without an arrival, %d of them behind clock gates" \
  [llength $pins] $missing $gated_count]
foreach edge {rise fall} {
  if {$count($edge) == 0} {
    puts "check_clock: no $edge-edge sinks"
    continue
  }
  puts [format "check_clock: %s-edge sinks %d, insertion %.3f to %.3f ns, from %s to %s" $edge $count($edge) \
    $edge_earliest($edge) $edge_latest($edge) $edge_first($edge) $edge_last($edge)]
}
set failures 0
if {$measured == 0} {
  if {$missing > 0} {
    puts "check_clock: FAIL, $missing clock pins have no arrival"
  } else {
    puts "check_clock: FAIL, no clock pin has an arrival"
  }
  exit 1
}
set skew [expr {$latest - $earliest}]
puts [format "check_clock: earliest sink %.3f ns at %s" $earliest $first]
puts [format "check_clock: latest sink %.3f ns at %s" $latest $last]
puts [format "check_clock: insertion delay from the port %.3f ns (at most %.1f ns)" $latest $insertion_limit]
puts [format "check_clock: skew over both edges %.3f ns (at most %.1f ns)" $skew $skew_limit]
if {$missing > 0} {
  puts "check_clock: FAIL, $missing clock pins have no arrival"
  incr failures
}
if {$ambiguous > 0} {
  puts "check_clock: FAIL, $ambiguous clock pins are clocked on both edges"
  incr failures
}
if {$count(rise) == 0 || $count(fall) == 0} {
  puts "check_clock: FAIL, sinks of one edge are missing"
  incr failures
}
if {$latest > $insertion_limit} {
  puts "check_clock: FAIL, insertion delay above $insertion_limit ns"
  incr failures
}
if {$skew > $skew_limit} {
  puts "check_clock: FAIL, skew above $skew_limit ns"
  incr failures
}
if {$failures == 0} {
  puts "check_clock: PASS"
  exit 0
}
puts "check_clock: FAIL"
exit 1
