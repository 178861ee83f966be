set stage_corners {slow fast}
source flow/scripts/open.tcl
open_stage clock_tree
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_routing_layers

# port buffers
# Repairs before the tree take out the buffer of an input that meets a single gate (the accept
# gate of fab1_req_valid), and every port that switches must have its buffer.
set port_buffer_cell BUFx2_ASAP7_75t_L
foreach port [get_ports -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || [get_full_name $port] eq "clk"} {
        continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set master [get_property [get_cells -of_objects $load] ref_name]
        if {![string match BUF* $master] && ![string match HB* $master]} {
            puts "route: buffer for [get_full_name $port]"
            insert_buffer -net $net -buffer_cell $port_buffer_cell -buffer_name port_buffer
            break
        }
    }
}
detailed_placement

file mkdir $build/reports
global_route -congestion_report_file $build/reports/route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup

# hold on placement estimates
# Global routes price the gated clock branches of the ingress about 100 ps later than extraction
# does, at both corners, where placement estimates come within a few ps of it. Hold repaired on
# global routes therefore padded fabric inputs that already met hold, and those paths then
# missed setup by as much.
estimate_parasitics -placement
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
write_def $build/final.def
write_verilog $build/final.v

# parasitics for the level's own report and for flat timing across both levels
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
