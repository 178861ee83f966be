source flow/scripts/open.tcl
open_stage scan_swap

set_routing_layers -signal $bottom_routing_layer-$top_routing_layer
set routability [expr {$place_routability ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $place_density -random_seed $place_seed

save_stage global_place
