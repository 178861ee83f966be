source flow/scripts/open.tcl
open_stage detail_place
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer

file mkdir $build/reports
global_route -allow_congestion -verbose -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_wns
report_tns

save_stage global_route
