# Slack at one corner

# Load one corner alone. With both loaded, the divided sd_clk takes the slow
# corner's latency at the fast one too, and its hold there reads wrong.
source [file dirname [info script]]/setup.tcl
set corner $::env(PNR_CORNER)
set stage $::env(PNR_REPORT_STAGE)
set mode flow
if {[info exists ::env(PNR_MODE)]} {
  set mode $::env(PNR_MODE)
}
define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $build_dir/$stage.odb

# Read the mode's constraints, the layout flow's own by default
set ::clock_tree_built 1
set sdc_file $::env(PNR_SDC)
if {$mode ne "flow"} {
  set sdc_file [file join [file dirname $::env(PNR_SDC)] zillah_chip.$mode.sdc]
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_timing_parasitics
read_spef [file join $::env(PNR_REPORT_PARASITICS) [dict get $::spef_corners $corner].spef]

# Report all ends, the ends between registers, and the pad ends that miss
set label "$stage $mode $corner"
puts [format "%s: worst setup %.3f ns, worst hold %.3f ns" $label \
  [worst_slack_at $corner max] [worst_slack_at $corner min]]
lassign [register_slack $corner max 0.0] setup setup_failing
lassign [register_slack $corner min 0.0] hold hold_failing
puts [format "%s: between registers setup %.3f ns (%d ends missing), hold %.3f ns (%d ends missing)" $label \
  $setup $setup_failing $hold $hold_failing]
puts [format "%s: pad paths %d ends missing setup, %d missing hold" $label \
  [pad_failures $corner max] [pad_failures $corner min]]
report_tns
