# Detailed routing

source [file dirname [info script]]/setup.tcl
open_stage 11_decap propagated

set_routing_layers -signal $route_layers -clock $route_layers
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $build_dir/12_droute_drc.rpt -droute_end_iter $route_iterations -verbose 1

check_placement

check_antennas -report_file $build_dir/12_droute_antenna.rpt
save_stage 12_droute
