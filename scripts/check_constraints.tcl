# Constraint check on the placed chip

# Fails on an endpoint that no constraint times and on a constraint that
# names nothing. CHECK_DEF is the placed chip (or CHECK_NETLIST a netlist),
# CHECK_SDC the constraints, by default the layout flow's file.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set sdc_file constraints/zillah_chip.common.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc_file $::env(CHECK_SDC)
}
set failures 0

# Read the slow views
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Read the cell views and the placed chip, or the netlist before layout
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
if {[info exists ::env(CHECK_DEF)]} {
  # The layout places the platform's bond pads over the pad ring
  set bondpad $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
  if {[file exists $bondpad]} {
    read_lef $bondpad
  }
  puts "check_constraints: reading $::env(CHECK_DEF)"
  read_def $::env(CHECK_DEF)
} else {
  puts "check_constraints: reading $::env(CHECK_NETLIST)"
  read_verilog $::env(CHECK_NETLIST)
  link_design zillah_chip
}

# Read the constraints, keeping every message they raise
puts "check_constraints: reading $sdc_file"
utl::redirectStringBegin
set read_error [catch {read_sdc $sdc_file} read_result]
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {$read_error} {
  puts "check_constraints: FAIL the constraints stop with: $read_result"
  incr failures
}

# Fail on a query or exception that found nothing
set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|is empty|no valid).*$} $messages]
foreach line $unmatched {
  puts "check_constraints: FAIL names nothing: [string trim $line]"
  incr failures
}
if {![llength $unmatched]} {
  puts "check_constraints: every name in the constraints matches an object"
}

# Fail on ports without a delay and endpoints that no constraint times. The
# timer's lists also hold the asynchronous resets, which only a set_max_delay
# bounds, and the forwarded clock's port, so each one is looked up first.
# Every output is then traced too, since the timer keeps an output whose
# delay was unset off its lists.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay
set report [utl::redirectStringEnd]
set unconstrained {}
set side -to
foreach line [split $report \n] {
  if {[string match "*input ports missing*" $line]} {
    set side -from
  } elseif {[string match "*Warning*" $line]} {
    set side -to
  }
  if {![regexp {^  (\S+)$} $line -> name] || $name in $clock_sources} {
    continue
  }
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  if {![llength $object] || ![llength [find_timing_paths $side $object -path_delay max]]} {
    lappend unconstrained $name
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {$name in $clock_sources || $name in $unconstrained} {
    continue
  }
  set constrained [find_timing_paths -to $port -path_delay max]
  if {![llength $constrained] && [llength [find_timing_paths -to $port -path_delay max -unconstrained]]} {
    lappend unconstrained $name
  }
}
foreach name [lrange $unconstrained 0 19] {
  puts "check_constraints: unconstrained endpoint $name"
}
if {[llength $unconstrained]} {
  puts "check_constraints: FAIL [llength $unconstrained] endpoints are unconstrained"
  incr failures
} else {
  puts "check_constraints: no endpoint is unconstrained"
}

if {$failures} {
  puts "check_constraints: $failures failures"
  exit 1
}
puts "check_constraints: passed"
exit 0
