# Setup slack of a routed chip on one extraction

# Load the slow corner alone, as sign-off times one corner a session
source [file join [file dirname [info script]] .. flow setup.tcl]
set label $::env(CORR_LABEL)
set libs $corner_libs(slow)
if {[info exists ::env(CORR_LIBS)] && $::env(CORR_LIBS) ne ""} {
  set libs $::env(CORR_LIBS)
}
define_corners slow
foreach lib $libs {
  read_liberty -corner slow $lib
}
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(CORR_DEF)
puts "correlate $label: read $::env(CORR_DEF)"

# Read the functional constraints with the trees built
set ::clock_tree_built 1
read_sdc $::env(CORR_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_timing_parasitics

# Take the platform's wire values instead when asked, to see the old estimates
if {[info exists ::env(CORR_PLATFORM_RC)] && $::env(CORR_PLATFORM_RC) eq "1"} {
  source $platform_dir/setRC.tcl
  puts "correlate $label: wire values of the platform"
}

# Extract the routed wires as the flow does when asked, into that folder,
# then time on the slow corner's SPEF file
set via_ohms [[[ord::get_db_tech] findLayer Via1] getResistance]
puts "correlate $label: Via1 has $via_ohms ohm a cut in the database"
set estimate ""
if {[info exists ::env(CORR_ESTIMATE)]} {
  set estimate $::env(CORR_ESTIMATE)
}
if {$estimate eq "placement"} {
  estimate_parasitics -placement
  set spef_file ""
} elseif {$estimate eq "global_routing"} {
  # Drop the routed wires of a routed layout, or the router keeps them and
  # plans nothing
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal $route_layers -clock $route_layers
  set_routing_adjustments
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set spef_file ""
} elseif {$estimate ne ""} {
  error "CORR_ESTIMATE must be placement or global_routing, not $estimate"
} elseif {[info exists ::env(CORR_EXTRACT)] && $::env(CORR_EXTRACT) ne ""} {
  set extract_dir $::env(CORR_EXTRACT)
  file mkdir $extract_dir
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $extract_dir/zillah_chip.spef
  write_corner_parasitics $extract_dir/zillah_chip.spef $extract_dir/parasitics
  set spef_file $extract_dir/parasitics/slow_1p08V_125C.spef
} else {
  set spef_file $::env(CORR_SPEF)
}
if {$spef_file ne ""} {
  read_spef $spef_file
  puts "correlate $label: read $spef_file"
} else {
  puts "correlate $label: estimated from the $estimate"
}

# Write every setup end with its worst slack
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set table [open $::env(CORR_OUT) w]
puts $table "endpoint\tslack_ns\tstartpoint"
foreach path $paths {
  puts $table [format "%s\t%.4f\t%s" [get_full_name [get_property $path endpoint]] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}
close $table
puts [format "correlate %s: %d setup ends, worst %.3f ns, written to %s" $label [llength $paths] \
  [get_property [lindex $paths 0] slack] $::env(CORR_OUT)]
