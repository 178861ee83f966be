source flow/scripts/open.tcl
open_stage scan_swap

set_routing_layers -signal $bottom_routing_layer-$top_routing_layer
global_placement -timing_driven -density $place_density -random_seed $place_seed

save_stage global_place
