source flow/scripts/open.tcl
open_stage scan_stitch
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer

# port buffers, then slew, load and fanout, which also gives scan_en its buffer tree
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# setup before the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement

report_design_area
save_stage detail_place
