# Global placement

source [file dirname [info script]]/setup.tcl
open_stage 5_spares

set_routing_layers -signal $route_layers -clock $route_layers

# Spread the logic to the target density and leave the rest of the ring-sized core for decap
global_placement -density $place_density -timing_driven -routability_driven

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 6_global
