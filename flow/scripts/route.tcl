set stage_corners {slow fast}
source flow/scripts/open.tcl
open_stage clock_tree
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_routing_layers

file mkdir $build/reports
global_route -congestion_report_file $build/reports/route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup

# Global routes price the top's gated clock branches about 100 ps later than extraction does,
# where placement estimates come within a few ps of it, so the top repairs hold on placement
# estimates. On global routes it padded fabric inputs that already met hold.
if {$hold_parasitics eq "placement"} {
    estimate_parasitics -placement
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# antennas, kept 20% under the technology's ratios
repair_antennas -ratio_margin 20

detailed_route -output_drc $build/reports/route_drc.rpt \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer
filler_placement $fill_cells
global_connect
check_placement

set antennas [check_antennas]
if {$antennas > 0} {
    error "$antennas antenna violations after detailed routing"
}

save_stage route

# parasitics for the ECO stage
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
