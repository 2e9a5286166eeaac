# Slack by mode and clock

source [file dirname [info script]]/setup.tcl

set mode $::env(PNR_MODE)
set stage $::env(PNR_REPORT_STAGE)
read_timing_views
read_db $build_dir/$stage.odb
set propagated [expr {[info exists ::env(PNR_REPORT_CLOCKS)] && $::env(PNR_REPORT_CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc [file join [file dirname $::env(PNR_SDC)] zillah_chip.$mode.sdc]
if {$propagated} {
  set_propagated_clock [all_clocks]
}
set_timing_parasitics
if {[info exists ::env(PNR_REPORT_PARASITICS)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(PNR_REPORT_PARASITICS) [dict get $::spef_corners $corner].spef]
  }
} else {
  estimate_parasitics -placement
}

# Report the worst paths of each group at the slow corner, one per endpoint
set summary [open $build_dir/${stage}_$mode.slack w]
set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
lappend groups asynchronous {path delay} {gated clock}
foreach group $groups {
  set paths [find_timing_paths -path_group [list $group] -sort_by_slack -group_path_count 5 \
    -endpoint_path_count 1 -corner slow]
  foreach path $paths {
    set levels [expr {([llength [get_property $path points]] - 2) / 2}]
    set line [format "%-8s %-14s setup %8.3f ns  %3d levels  from %s  to %s" $mode $group \
      [get_property $path slack] $levels [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $summary $line
  }
}

# Report the worst paths inside the chip apart, since port paths lead the clock groups
set shown 0
foreach path [find_timing_paths -from [all_registers -clock_pins] -sort_by_slack -group_path_count 40 \
  -endpoint_path_count 1 -corner slow] {
  set endpoint [get_property $path endpoint]
  if {[llength [get_ports -quiet [get_full_name $endpoint]]] || $shown >= 5} {
    continue
  }
  # The lockup latch borrows time and always reads zero slack
  if {[string match scan_lockup_* [get_full_name $endpoint]]} {
    continue
  }
  set levels [expr {([llength [get_property $path points]] - 2) / 2}]
  set line [format "%-8s %-14s setup %8.3f ns  %3d levels  from %s  to %s" $mode internal \
    [get_property $path slack] $levels [get_full_name [get_property $path startpoint]] [get_full_name $endpoint]]
  puts $line
  puts $summary $line
  incr shown
}

foreach corner {slow fast} {
  set line [format "%-8s %-14s hold  %8.3f ns  at %s" $mode all [worst_slack_at $corner min] $corner]
  puts $line
  puts $summary $line
}
close $summary

report_checks -path_delay max -group_path_count 3 -corner slow -format full_clock_expanded > $build_dir/${stage}_$mode.paths
report_tns
