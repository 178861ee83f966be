source flow/scripts/open.tcl
open_stage scan_stitch
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer

# repeaters for the long wires
# The crossbar's wires run 200 to 400 um along the strip. With the pruned buffer list the repairs
# built them from BUFx2 chains of 45 to 80 ps a stage, so every buffer size is offered to them.
set_opt_config -disable_buffer_pruning 1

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
