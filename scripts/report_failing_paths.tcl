# Failing paths of a placed stage

source [file join [file dirname [info script]] .. flow setup.tcl]
open_stage $::env(PATHS_STAGE)
set_routing_layers -signal $route_layers -clock $route_layers
estimate_parasitics -placement

# Write every endpoint below the slack limit, one path each
set slack_limit 0.0
if {[info exists ::env(PATHS_SLACK)]} {
  set slack_limit $::env(PATHS_SLACK)
}
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit \
  -fields {fanout} -digits 3 > $::env(PATHS_REPORT)
puts "report_failing_paths: wrote $::env(PATHS_REPORT)"
