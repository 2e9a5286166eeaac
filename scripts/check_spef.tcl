# Parasitics of every net of the routed netlist

source flow/setup.tcl
set corner $::env(CHECK_CORNER)
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design zillah_chip
read_spef $::env(CHECK_SPEF)
set nets [llength [get_nets *]]
puts "check_spef: $corner: $nets nets in $::env(CHECK_NETLIST), parasitics from $::env(CHECK_SPEF)"

# Sort the drivers left without parasitics. Port nets join a pad to its bond
# pad by special wiring in the ring, which extraction leaves out, and an
# output that drives no load has nothing to annotate.
sta::with_output_to_variable report {
  report_parasitic_annotation -report_unannotated
}
set counts [dict create port_net 0 no_load 0 fault 0]
set faults {}
set listed 0
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr listed
  if {[llength [get_ports -quiet $name]]} {
    dict incr counts port_net
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    dict incr counts fault
    lappend faults "$name (not found)"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    dict incr counts no_load
  } elseif {[llength [get_ports -quiet -of_objects $net]]} {
    dict incr counts port_net
  } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    dict incr counts no_load
  } else {
    dict incr counts fault
    lappend faults "$name on [get_full_name $net]"
  }
}
if {![regexp {Found (\d+) unannotated drivers} $report -> found] || $found != $listed} {
  puts "check_spef: FAIL, could not read the annotation report"
  exit 1
}
if {![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  puts "check_spef: FAIL, the annotation report has no partial count"
  exit 1
}
puts "check_spef: $corner: $listed drivers without parasitics: [dict get $counts port_net] on port nets,\
  [dict get $counts no_load] with no load, [dict get $counts fault] others; $partial partly annotated"
foreach fault [lrange $faults 0 9] {
  puts "check_spef: no parasitics on $fault"
}
if {[dict get $counts fault] || $partial} {
  puts "check_spef: FAIL, $corner"
  exit 1
}
puts "check_spef: PASS, $corner"
