# Slack by mode and clock

source [file dirname [info script]]/setup.tcl

set mode $::env(PNR_MODE)
set stage $::env(PNR_REPORT_STAGE)
read_timing_views
read_db $build_dir/$stage.odb
read_sdc [file join [file dirname $::env(PNR_SDC)] zillah_chip.$mode.sdc]
set_timing_parasitics
estimate_parasitics -placement

# Report the worst path of each group at the slow corner
set summary [open $build_dir/${stage}_$mode.slack w]
set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
lappend groups asynchronous {path delay} {gated clock}
foreach group $groups {
  set paths [find_timing_paths -path_group [list $group] -sort_by_slack -group_path_count 1 -corner slow]
  if {[llength $paths] == 0} {
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set line [format "%-8s %-22s setup %8.3f ns  from %s  to %s" $mode $group $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $line
  puts $summary $line
}
set hold [sta::worst_slack_cmd min]
puts $summary [format "%-8s %-22s hold   %8.3f ns" $mode all [expr {$hold * 1e9}]]
puts [format "%-8s worst hold, both corners, ideal clocks: %.3f ns" $mode [expr {$hold * 1e9}]]
close $summary

report_checks -path_delay max -group_path_count 3 -corner slow -format full_clock_expanded > $build_dir/${stage}_$mode.paths
report_tns
