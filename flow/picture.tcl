# Placement picture

source [file dirname [info script]]/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros, pads and the top supply layers, without the dense signal wires
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Rows" visible false

save_image -resolution 2.0 $::env(PICTURE_PNG)
puts "wrote $::env(PICTURE_PNG)"
