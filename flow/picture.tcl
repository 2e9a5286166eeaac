# Placement picture

source [file dirname [info script]]/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pads over the supply straps, without the rails. The
# routed picture keeps the signal and clock wires, the placed one leaves them out.
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)} ? "true" : "false"]
set options {}
foreach {control visible} [list \
  Nets/Signal $wires Nets/Clock $wires Layers/Metal1 false Tracks/Pref false {Tracks/Non Pref} false] {
  lappend options -display_option [list $control $visible]
}
save_image -resolution 2.0 {*}$options $::env(PICTURE_PNG)
puts "wrote $::env(PICTURE_PNG)"
