name,figure,value
msc_slice,bench_hit_latency_cycles,11
msc_slice,bench_lookup_latency_cycles,6
msc_slice,bench_lookups_per_kcycle,2000
msc_slice,bench_lookups_per_kcycle_long_round_trip,1798
msc_slice,bench_mbist_cycles,3017
msc_slice,bench_random_page_lookups_per_kcycle,1734
msc_slice,bench_round_trip_cycles_long,50
msc_slice,bench_width_bytes,32
msc_slice,bench_workload_end_ns,3573
msc_slice,bench_write_burst_interval_cycles,2
msc_slice,cell_area_um2,15236.8
msc_slice,core_area_um2,25664.7
msc_slice,die_area_um2,26365.7
msc_slice,excepted_endpoints,37428
msc_slice,exceptions,7
msc_slice,hold_slack_ns,0.003392
msc_slice,period_ns,0.709
msc_slice,power_mw,220.708
msc_slice,setup_slack_ns,0.015132
msc_slice,synth_cells,83514
msc_slice,timed_endpoints,83004
msc_slice,wire_length_um,831854
phoebe_msc,bench_hit_latency_cycles,11
phoebe_msc,bench_lookup_latency_cycles,6
phoebe_msc,bench_lookups_per_kcycle,2000
phoebe_msc,bench_lookups_per_kcycle_long_round_trip,1798
phoebe_msc,bench_mbist_cycles,3017
phoebe_msc,bench_random_page_lookups_per_kcycle,1734
phoebe_msc,bench_round_trip_cycles_long,50
phoebe_msc,bench_width_bytes,32
phoebe_msc,bench_workload_end_ns,3573
phoebe_msc,bench_write_burst_interval_cycles,2
phoebe_msc,cell_area_um2,16665.7
phoebe_msc,core_area_um2,195164
phoebe_msc,die_area_um2,197351
phoebe_msc,excepted_endpoints,42734
phoebe_msc,exceptions,10
phoebe_msc,hit_latency_excess_cycles,-1
phoebe_msc,hold_slack_ns,1.1e-05
phoebe_msc,max_delays_ns,10.709
phoebe_msc,period_ns,0.709
phoebe_msc,power_mw,967.371
phoebe_msc,setup_slack_ns,-0.092466
phoebe_msc,synth_cells,53759
phoebe_msc,timed_endpoints,104631
phoebe_msc,wire_length_um,2.14119e+06
