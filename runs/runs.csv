run,level,commit,width_bytes,stage_reached,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,hold_cells,record
synth_w64,msc_slice,0f79355,64,synthesis,89275,,,,,,16716,,first_synthesis.rst
synth_w32,msc_slice,b30346c,32,synthesis,78270,,,,,,15319,,first_synthesis.rst
synth,phoebe_msc,b30346c,32,synthesis,46212,,,,,,13925,,first_synthesis.rst
place_w64,msc_slice,0f79355,64,detailed placement,,-33.7,-283.8,,,,18907,,placed_timing.rst
place_w32,msc_slice,b30346c,32,detailed placement,,0.0,0.0,,,,17379,,placed_timing.rst
route_top_plain,phoebe_msc,0f79355,64,global route,,-221.3,-15786.3,,57270,,129976,,top_global_route.rst
route_top_routability,phoebe_msc,9e3c3e3,64,global route,,-234.5,-28637.9,,0,,130013,,top_global_route.rst
route_top,phoebe_msc,b30346c,32,global route,,-185.3,-18077.7,,0,,121299,,placed_timing.rst
place_top_rtl1,phoebe_msc,a4b0d86,32,detailed placement,,-169.1,-2523.8,,,,122158,,top_timing_rtl.rst
place_top_rtl3,phoebe_msc,4c7ded4,32,detailed placement,54101,8.2,0.0,,,,122892,,top_timing_rtl.rst
route_top_first,phoebe_msc,2326da0,32,detailed route,,-71.1,-7246.2,-23.5,0,0,126354,,routing.rst
route_top_band,phoebe_msc,ec42234,32,detailed route,,,,,,4374,,,routing.rst
route_top_dense,phoebe_msc,9977083,32,detailed route,,,,,,430,,,routing.rst
route_slice,msc_slice,a7682ed,32,detailed route,,-58.7,-1906.5,7.1,0,0,18497,,routing.rst
route_top,phoebe_msc,a7682ed,32,detailed route,,-95.2,-7851.2,-21.0,0,0,126954,,routing.rst
flat_func_slow,both,a7682ed,32,flat timing,,-61.0,-12552.4,-25.3,,,,,routing.rst
flat_func_fast,both,a7682ed,32,flat timing,,0.0,0.0,-19.8,,,,,routing.rst
place_slice_rtl,msc_slice,2c2db62,32,detailed placement,80625,-1.4,-1.4,,,,17604,,slice_closure.rst
place_slice_margin,msc_slice,2c2db62,32,clock tree,80625,-5.0,-46.7,9.9,,,18550,,slice_closure.rst
route_slice_margin_gr,msc_slice,6d7cd5e,32,detailed route,80625,,,,0,4730,,,slice_closure.rst
route_slice_no_gr_margin,msc_slice,6d7cd5e,32,detailed route,80625,,,,0,5389,,,slice_closure.rst
route_slice_closed,msc_slice,70045b9,32,detailed route,80625,7.1,0.0,7.1,0,0,18699,,slice_closure.rst
layout_slice,msc_slice,bfb7dc6,32,sign-off layout checks,98439,-58.7,-1906.5,7.1,0,0,18497,,layout_checks.rst
layout_top,phoebe_msc,bfb7dc6,32,sign-off layout checks,113682,-95.2,-7851.2,-21.0,0,0,126954,,layout_checks.rst
route_slice_m5_2p16,msc_slice,bfb7dc6,32,detailed route,,,,,,5881,,,layout_checks.rst
decks_slice,msc_slice,bfb7dc6,32,DRC and LVS,,,,,,0,,,layout_checks.rst
layout_top_bumps,phoebe_msc,dfd47dc,32,sign-off power and drop,,,,,,,,,layout_checks.rst
route_top_clock1,phoebe_msc,ca3deaf,32,detailed route,,-112.1,-22285.0,-4.5,,0,128849,,top_clock.rst
flat_clock1_func_slow,both,ca3deaf,32,flat timing,,-108.7,-49777.6,-5.4,,,,,top_clock.rst
flat_clock1_func_fast,both,ca3deaf,32,flat timing,,0.0,0.0,-24.1,,,,,top_clock.rst
route_top_clock2,phoebe_msc,8f7f58e,32,detailed route,,,,,,37,,,top_clock.rst
route_top_clock3,phoebe_msc,354c8a2,32,detailed route,,-98.3,-39048.7,-34.7,,0,130262,,top_clock.rst
route_top_clock4,phoebe_msc,354c8a2,32,clock tree,,-132.7,,-52.3,,,,,top_clock.rst
route_top_clock5,phoebe_msc,354c8a2,32,detailed route,,,,,,1429,,,top_clock.rst
route_top_clock6,phoebe_msc,d98e923,32,detailed route,,-98.3,-39048.7,-34.7,,0,130262,,top_clock.rst
flat_clock6_func_slow,both,d98e923,32,flat timing,,-124.0,-53992.7,-13.9,,,,,top_clock.rst
flat_clock6_func_fast,both,d98e923,32,flat timing,,0.0,0.0,-36.6,,,,,top_clock.rst
flat_clock6_mbist_slow,both,d98e923,32,flat timing,,-124.0,-53851.4,-13.9,,,,,top_clock.rst
flat_clock6_mbist_fast,both,d98e923,32,flat timing,,0.0,0.0,-36.6,,,,,top_clock.rst
flat_clock6_shift_slow,both,d98e923,32,flat timing,,0.0,0.0,-13.9,,,,,top_clock.rst
flat_clock6_shift_fast,both,d98e923,32,flat timing,,0.0,0.0,-36.6,,,,,top_clock.rst
route_slice_m5_3p6,msc_slice,596451f,32,sign-off layout checks,,-69.0,-2046.0,7.9,0,0,18518,,layout_checks.rst
route_top_m5_3p6,phoebe_msc,596451f,32,detailed route,,-69.6,-4631.1,-23.3,0,0,127061,,layout_checks.rst
layout_top_m5_3p6,phoebe_msc,596451f,32,sign-off power and drop,,,,,,,,,layout_checks.rst
decks_top,phoebe_msc,bfb7dc6,32,DRC and LVS (DRC unfinished),,,,,,,,,layout_checks.rst
route_slice_freeze,msc_slice,1d2f7cd,32,detailed route,80625,0.0,0.0,7.7,0,0,18675,,freeze_signoff.rst
route_top_freeze,phoebe_msc,1d2f7cd,32,detailed route,55506,-109.1,-77840.6,-18.1,0,0,129698,,freeze_signoff.rst
flat_freeze_func_slow,both,1d2f7cd,32,flat timing,,-108.6,-95098.4,-14.1,,,,,freeze_signoff.rst
flat_freeze_func_fast,both,1d2f7cd,32,flat timing,,0.0,0.0,-18.4,,,,,freeze_signoff.rst
flat_freeze_shift_fast,both,1d2f7cd,32,flat timing,,0.0,0.0,-18.4,,,,,freeze_signoff.rst
route_top_spine1,phoebe_msc,2722e3a,32,detailed route,55506,-79.8,-65447.3,-26.2,0,0,128690,39021,top_clock.rst
route_top_spine2,phoebe_msc,,32,detailed route,55506,-97.5,-54193.1,-71.8,0,,128504,38979,top_clock.rst
route_top_spine3,phoebe_msc,,32,detailed route,55506,,,,0,,,,top_clock.rst
route_top_spine4,phoebe_msc,,32,detailed route,55506,-89.7,-77308.8,-2.5,0,,129227,45611,top_clock.rst
route_top_spine5,phoebe_msc,3a0e9ef,32,detailed route,55506,-75.5,-42718.7,-32.2,0,0,129004,42405,top_clock.rst
flat_spine5_func_slow,both,3a0e9ef,32,flat timing,,-75.0,-40563.4,8.3,,,,,top_clock.rst
flat_spine5_func_fast,both,3a0e9ef,32,flat timing,,0.0,0.0,-52.9,,,,,top_clock.rst
route_slice_grid,msc_slice,b19040e,32,detailed route,80625,0.0,0.0,6.8,0,0,18650,,power_grid.rst
route_top_grid,phoebe_msc,2741ba5,32,detailed route,55506,-82.2,-50314.7,-14.8,0,0,128943,,power_grid.rst
memory_paths,both,5ae9b2d,32,memory path report,,0.0,0.0,13.9,,,,,memory_paths.rst
memory_paths_tight100,both,5ae9b2d,32,memory path report (setup uncertainty +100 ps),,-57.0,,13.9,,,,,memory_paths.rst
top_m7_crossings,phoebe_msc,5ae9b2d,32,M7 crossing report,,,,,,,,,top_m7_crossings.rst
handoff,both,5ae9b2d,32,hand-off views,,,,,,,,,handoff.rst
eco_slice,msc_slice,8b50cf1,32,eco,80625,0.0,0.0,7.7,0,0,18675,,eco.rst
eco_top,phoebe_msc,8b50cf1,32,eco,55506,-71.4,-27709.0,-6.3,0,0,130642,,eco.rst
flat_eco_func_slow,both,8b50cf1,32,flat timing,,-71.4,-43314.9,5.2,,,,,eco.rst
flat_eco_func_fast,both,8b50cf1,32,flat timing,,0.0,0.0,-8.7,,,,,eco.rst
route_top_inputs1,phoebe_msc,1dfa4d0,32,detailed route,54142,-81.3,-20051.8,-5.1,0,0,127595,,fabric_inputs.rst
route_top_inputs2,phoebe_msc,7e27de9,32,detailed route,54655,-72.0,-21737.5,-11.8,0,0,127888,,fabric_inputs.rst
route_top_inputs3,phoebe_msc,e0476fa,32,detailed route,54655,-103.2,-40002.9,-28.5,0,0,127240,,fabric_inputs.rst
route_top_inputs4,phoebe_msc,d20a9a8,32,detailed route,54655,-63.6,-12006.2,-11.4,0,0,127632,,fabric_inputs.rst
route_slice_write_rate_first,msc_slice,6b14594,32,detailed route,82995,-0.7,-0.7,4.8,0,0,19121,,write_rate.rst
route_slice_write_rate,msc_slice,8aa2331,32,detailed route,82857,0.0,0.0,6.5,0,0,19245,,write_rate.rst
band_top1,phoebe_msc,d789d71,32,detailed route,,-59.3,-15966.4,-2.9,,0,128805,,top_m7_crossings.rst
band_top2,phoebe_msc,f278105,32,detailed route,,-117.1,-50329.2,-15.1,0,0,128899,,top_m7_crossings.rst
band_top2_signoff,phoebe_msc,f278105,32,sign-off slack and electrical,,-127.7,-55350.0,-12.4,,,,,top_m7_crossings.rst
integ1,msc_slice,932e98a,32,eco,82857,-46.9,-10814.3,6.4,0,0,19402,,integration.rst
integ2_slice,msc_slice,905d4e6,32,sign-off slack and electrical,82857,-7.4,-187.6,5.9,0,0,19387,12280,integration.rst
integ2_top,phoebe_msc,905d4e6,32,sign-off slack and electrical,54655,-104.8,-9615.0,-7.8,0,0,128082,36789,integration.rst
integ3_top_eco,phoebe_msc,9914976,32,eco,54655,-119.6,,1.5,0,0,,36785,integration.rst
integ3_top,phoebe_msc,9914976,32,sign-off slack and electrical,54655,-96.1,-9738.0,-6.4,0,0,,36785,integration.rst
integ3_slice,msc_slice,9914976,32,sign-off slack and electrical,82857,-7.4,-187.6,5.9,0,0,19387,12280,integration.rst
flat_integ3_func_slow,both,9914976,32,flat timing,,-109.5,-116700.6,4.9,,,,,integration.rst
flat_integ3_func_fast,both,9914976,32,flat timing,,0.0,0.0,-31.7,,,,,integration.rst
integ3_top_gr,phoebe_msc,f2d3eb6,32,global route,54655,-90.4,-30624.1,,1,,,,top_long_wires.rst
longwire_all_regs_gr,phoebe_msc,57458bb,32,global route,54655,-318.3,-364399.2,,125122,,,,top_long_wires.rst
longwire_stragglers_gr,phoebe_msc,57458bb,32,global route,54655,-139.1,-21494.1,,25,,,,top_long_wires.rst
longwire_no_replace_gr,phoebe_msc,57458bb,32,global route,54655,-446.0,-780734.9,,187131,,,,top_long_wires.rst
longwire_buffers_gr,phoebe_msc,57458bb,32,global route,54655,-105.8,-29928.2,,8,,,,top_long_wires.rst
longwire_top_gr,phoebe_msc,57458bb,32,global route,54655,-61.7,-3760.7,,1,,,,top_long_wires.rst
longwire_top_eco,phoebe_msc,57458bb,32,eco,54655,-37.6,,-17.2,0,0,,37365,top_long_wires.rst
longwire_top,phoebe_msc,57458bb,32,sign-off slack and electrical,54655,-53.4,-4299.0,-21.2,0,0,,37365,top_long_wires.rst
farclock1_top_eco,phoebe_msc,8b85c5b,32,eco,,-107.3,,10.1,0,0,,36935,top_clock.rst
farclock_slice_eco,msc_slice,e5f5fbc,32,eco,,13.7,,7.3,0,0,,12094,top_clock.rst
farclock2_top,phoebe_msc,e5f5fbc,32,detailed route (extraction refused),,,,,,251,,,top_clock.rst
farclock3_top_eco,phoebe_msc,working tree,32,eco,,-88.0,,9.1,0,0,,,top_clock.rst
farclock4_top_eco,phoebe_msc,15bf2f1,32,eco,,-75.0,,7.2,0,0,,37894,top_clock.rst
farclock4_top,phoebe_msc,15bf2f1,32,sign-off slack and electrical,,-56.5,-1848.0,-14.3,0,0,,37894,top_clock.rst
integ4_top_eco,phoebe_msc,f4003a2,32,eco,54655,-68.0,,4.1,0,0,,29250,integration.rst
integ4_top,phoebe_msc,f4003a2,32,sign-off slack electrical and ir,54655,-65.6,-2187.0,5.5,0,0,,29250,integration.rst
integ4_slice,msc_slice,f4003a2,32,sign-off slack electrical and ir,83532,10.2,0.0,6.3,0,0,,9890,integration.rst
flat_integ4_func_slow,both,f4003a2,32,flat timing,,-94.0,-96991.1,4.6,,,,,integration.rst
flat_integ4_func_fast,both,f4003a2,32,flat timing,,0.0,0.0,5.3,,,,,integration.rst
topir_top_eco,phoebe_msc,ef2010f,32,eco,,-123.3,,2.1,,0,,,power_grid.rst
topclk1_top_eco,phoebe_msc,fa98b68,32,eco,,-73.0,,4.0,,0,,24376,top_clock.rst
flat_topclk1_func_slow,both,fa98b68,32,flat timing,,-73.1,-9437.0,17.6,,,,,top_clock.rst
flat_topclk1_func_fast,both,fa98b68,32,flat timing,,0.0,0.0,2.3,,,,,top_clock.rst
topclk1_top_signoff,phoebe_msc,fa98b68,32,sign-off slack electrical,,-83.5,-6463.0,-17.5,,0,,24376,top_clock.rst
topclk2_top_signoff,phoebe_msc,d73bc12,32,sign-off slack electrical (trial with a narrow clock branch),,-57.4,-6951.0,0.2,,0,,29514,top_clock.rst
wrate_slice_eco,msc_slice,7cc9bab,32,eco,85211,3.3,0.0,5.6,0,0,19749,11157,write_rate.rst
slack_readies_top_signoff,phoebe_msc,c5bf329,32,sign-off slack (trial: readies 465 ps outside the slice),,-48.4,-1440.0,1.3,,,,,top_clock.rst
slack_readies_slice_signoff,msc_slice,c5bf329,32,sign-off slack (trial: readies 465 ps outside the slice),,,,-3.9,,,,,top_clock.rst
rel11_slice,msc_slice,c02b3b2,32,sign-off (whole run of make signoff; SIGNOFF PASS),83514,10.2,0.0,6.3,0,0,,9890,release.rst
rel11_top,phoebe_msc,c02b3b2,32,sign-off (whole run; SIGNOFF OPEN on slack and ir),54647,-65.6,-2187.0,5.5,0,0,,29162,release.rst
flat_rel11_func_slow,both,c02b3b2,32,flat timing,,-94.0,-96991.1,4.6,,,,,release.rst
rel12_slice,msc_slice,d5b6452,32,sign-off (whole run; SIGNOFF PASS),83514,15.1,0.0,3.4,0,0,,11337,release.rst
rel12_top_flow,phoebe_msc,d5b6452,32,ECO stage (flow timing),54168,-74.4,-8084.7,3.5,0,0,127534,28025,release.rst
rel12_top,phoebe_msc,d5b6452,32,sign-off --only slack and electrical (FAIL on electrical; slack open),54168,-57.3,-1839.0,-2.1,0,0,,28025,release.rst
flat_rel12_func_slow,both,d5b6452,32,flat timing,,-54.6,-8161.3,6.9,,,,,release.rst
rel13_top_flow,phoebe_msc,5f1186b,32,ECO stage (flow timing),54168,-74.6,-8222.7,3.5,0,0,127623,29525,top_hold_slew.rst
trial_ready_gate,phoebe_msc,572a152,32,route (stopped on extraction; 26 router violations),,,,,,26,,,release.rst
rel13_top,phoebe_msc,5f1186b,32,sign-off (whole run; SIGNOFF FAIL on crossings and the electrical pending judge; slack and ir open),54168,-55.6,-1831.0,1.5,0,0,,29525,release.rst
flat_rel13_func_slow,both,5f1186b,32,flat timing,,-54.6,-8232.6,6.9,,,,,release.rst
trial_knots_named,phoebe_msc,572a152,32,route (one round of the named nets; stopped on extraction),,,,,,10,,,top_route_knots.rst
trial_knots_neighbours,phoebe_msc,572a152,32,route (three rounds with neighbour nets; stopped on extraction),,,,,,51,,,top_route_knots.rst
trial_spine_band,phoebe_msc,572a152,32,route (M6 band along the spine drawn over the slices; stopped on parsing),,,,,,459,,,top_route_knots.rst
trial_knots_cells,phoebe_msc,572a152,32,route (three rounds of named nets and cells; 2 Rect Only left),,,,,,2,,,top_route_knots.rst
trial_straight_spine,phoebe_msc,572a152,32,ECO stage (straight spine lines; one pin over the slew limit),,-88.6,,5.1,0,0,,,top_route_knots.rst
rel14_top_flow,phoebe_msc,62db64b,32,ECO stage (flow timing; route closed in five rounds),53767,-93.9,-37857.7,5.5,0,0,127968,31194,top_route_knots.rst
rel14_top,phoebe_msc,62db64b,32,sign-off (whole run; SIGNOFF FAIL on levels only; slack and ir open; levels passed alone after the slice's run),53767,-92.5,-32710.0,0.0,0,0,,31194,release.rst
rel14_slice,msc_slice,62db64b,32,sign-off (whole run; SIGNOFF PASS),83514,15.1,0.0,3.4,0,0,,11337,release.rst
flat_rel14_func_slow,both,62db64b,32,flat timing,,-87.2,-54653.5,5.5,,,,,release.rst
