set stage_corners {slow fast}
source flow/scripts/open.tcl
open_stage detail_place
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_routing_layers

# tree, with clock wires estimated on the layers that carry them
set_wire_rc -clock -layers $clock_estimate_layers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# budgets again, now from the tree's mean arrival, then setup and hold at both corners
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_clock_skew
report_design_area
save_stage clock_tree
