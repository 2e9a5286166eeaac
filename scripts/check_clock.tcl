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

# Collect the clock pins of every register and SRAM but those on pci_clk
# and the spare flops, whose clocks are tied. A register that no clock
# reaches stays in the list and counts as a pin without an arrival.
set period [get_property [get_clocks core_clk] period]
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
      lappend pins [get_pins $name/[get_property $port name]]
    }
  }
}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] in $srams} {
    foreach name {A_CLK A_BIST_CLK} {
      lappend pins [get_pins [get_full_name $inst]/$name]
    }
  }
}
if {[llength $pins] == 0} {
  puts "check_clock: FAIL, no core_clk clock pins found"
  exit 1
}

# Measure from the pad: the clock port's own arrival is the board driver's
set pad_pin [get_pins u_pad_core_clk/pad]
set pad_rise [get_property $pad_pin arrival_max_rise]
set pad_fall [get_property $pad_pin arrival_max_fall]
puts [format "check_clock: core_clk at the pad, rise %.3f ns, fall %.3f ns" $pad_rise [expr {$pad_fall - $period / 2.0}]]

# Measure each pin's arrival of the edge that clocks it, from the pad
set missing 0
foreach edge {rise fall} {
  set earliest($edge) 1e9
  set latest($edge) -1e9
  set first($edge) {}
  set last($edge) {}
  set count($edge) 0
}
foreach pin $pins {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq {} || $rise eq "INF" || $rise eq "-INF"} {
    incr missing
    continue
  }

  # A register on the inverted clock is clocked by the pad's falling edge
  set edge rise
  set arrival [expr {$rise - $pad_rise}]
  if {$fall ne {} && $rise > $fall} {
    set edge fall
    set arrival [expr {$rise - $pad_fall}]
  }
  incr count($edge)
  if {$arrival < $earliest($edge)} {
    set earliest($edge) $arrival
    set first($edge) [get_full_name $pin]
  }
  if {$arrival > $latest($edge)} {
    set latest($edge) $arrival
    set last($edge) [get_full_name $pin]
  }
}
puts [format "check_clock: %d clock pins, %d without an arrival" [llength $pins] $missing]
set latest_all -1e9
set skew_worst 0.0
foreach edge {rise fall} {
  if {$count($edge) == 0} {
    continue
  }
  set skew($edge) [expr {$latest($edge) - $earliest($edge)}]
  puts [format "check_clock: %s-edge sinks %d, insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns" \
    $edge $count($edge) $latest($edge) $last($edge) $earliest($edge) $first($edge) $skew($edge)]
  set latest_all [expr {max($latest_all, $latest($edge))}]
  set skew_worst [expr {max($skew_worst, $skew($edge))}]
}
puts [format "check_clock: insertion delay from the pad %.3f ns (at most %.1f ns)" $latest_all $insertion_limit]
puts [format "check_clock: skew among sinks of one edge %.3f ns (at most %.1f ns)" $skew_worst $skew_limit]
set failures 0
if {$missing > 0} {
  puts "check_clock: FAIL, $missing clock pins have no arrival"
  incr failures
}
if {$latest_all > $insertion_limit} {
  puts "check_clock: FAIL, insertion delay above $insertion_limit ns"
  incr failures
}
if {$skew_worst > $skew_limit} {
  puts "check_clock: FAIL, skew above $skew_limit ns"
  incr failures
}
if {$failures == 0} {
  puts "check_clock: PASS"
  exit 0
}
puts "check_clock: FAIL"
exit 1
