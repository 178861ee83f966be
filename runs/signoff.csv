name,figure,value
msc_slice,bench_hit_latency_cycles,11
msc_slice,bench_lookup_latency_cycles,6
msc_slice,bench_lookups_per_kcycle,2000
msc_slice,bench_mbist_cycles,3015
msc_slice,bench_random_page_lookups_per_kcycle,1715
msc_slice,bench_width_bytes,32
msc_slice,cell_area_um2,14346.3
msc_slice,core_area_um2,25664.7
msc_slice,die_area_um2,26365.7
msc_slice,excepted_endpoints,35468
msc_slice,exceptions,7
msc_slice,hold_slack_ns,0.007744
msc_slice,period_ns,0.709
msc_slice,power_mw,217.101
msc_slice,setup_slack_ns,0.017348
msc_slice,synth_cells,80607
msc_slice,timed_endpoints,79081
msc_slice,wire_length_um,756759
