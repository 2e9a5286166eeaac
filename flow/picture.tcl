# Placement picture

source [file dirname [info script]]/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pads over the supply straps, without the rails and wires
set options {}
foreach {control visible} {
  Nets/Signal false Nets/Clock false Layers/Metal1 false Tracks/Pref false Tracks/Non\ Pref false
} {
  lappend options [list $control $visible]
}
save_image -resolution 2.0 {*}[concat {*}[lmap option $options {list -display_option $option}]] $::env(PICTURE_PNG)
puts "wrote $::env(PICTURE_PNG)"
