# timing corners of the layout stages
set corners {slow}

# floorplan
# outline at RTL freeze: four slices with their channels, the port buffer band and a 110 um strip
set top_die_width 752.76
set top_die_height 262.17
set strip_height 110.0
set slice_channel 8.64
set port_buffer_band 4.32
set slice_master msc_slice
set slice_instances {u_slice0 u_slice1 u_slice2 u_slice3}
set predictor_master fakeram_256x128
set core_margin 1.08
set macro_halo 1.0
set predictor_channel 16.0
set pin_layer_vertical {M5 M7}
set pin_layer_horizontal M6

# power grid
set rail_width 0.018
set strap_width_m5 0.216
set strap_spacing_m5 0.072
set strap_pitch_m5 3.6
set predictor_strap_pitch 2.5
set predictor_strap_offset 0.608
set strap_layer_vertical M7
set strap_width_vertical 0.544
set strap_pitch_vertical 10.8
set slice_strap_offset 0.272
set slice_strap_intervals 16
set strap_layer_m8 M8
set strap_width_m8 1.6
set strap_pitch_m8 6.25
set strap_offset_m8 2.0
set strap_layer_m9 M9
set strap_width_m9 1.8
set strap_pitch_m9 12.5
set strap_offset_m9 12.8
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# placement
set place_density 0.45
set place_seed 1
set place_routability 1

# scan
set scan_chains 16
set scan_first_port 128

# clock tree
set clock_routing_layers M4-M7
set clock_estimate_layers {M5 M6}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set hold_margin 10
set hold_parasitics placement
set clock_spine_buffer BUFx24_ASAP7_75t_SL
set clock_spine_step 100.0
set clock_spine_offset 2.0
set clock_spine_layers {M6 M7}
set clock_spine_width 0.16
set clock_spine_spacing 0.096
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step {slow 27.0 fast 16.0}
set clock_top_limit 600.0
set clock_top_delay_step {slow 41.0 fast 30.0}
set clock_top_estimate_gain {slow 80.0 fast 62.0}
# Inputs are timed from one register's early arrival against each capture's late one, which
# leaves about 10% of the tree's insertion to pad on every input, more than the default cap of
# hold buffers allows.
set hold_buffer_percent 60
set hold_delay_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}

# routing
set fill_cells {
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx1_ASAP7_75t_L
    DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx10_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL
    DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx1_ASAP7_75t_R
    DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx10_ASAP7_75t_R
}
set bottom_routing_layer M2
set top_routing_layer M7

# eco
# The top's ECO repairs only the nets over their limits. On the routed top of commit 13e6372 a
# design repair of every net buffered 1,796 nets, most of them over the slices, and their new
# routes took setup from -68.0 ps to -240.3 ps and hold from +4.1 ps to -13.0 ps. The stage also
# puts back the port buffers and patches hold ends that fail.
set eco_repairs {limits}
# Sign-off read the hold of ends timed from input ports up to 17.7 ps worse than the flow on the
# Release 1.2 top. On the worst end the capture register's clock came 10.5 ps later against the
# ports' reference register. The margin keeps about 7 ps over that.
set eco_port_hold_margin 25
# ends into the ingress head register have 20 to 50 ps of setup, room for a buffer only
set eco_small_hold_cell BUFx2_ASAP7_75t_L
set eco_small_patch_setup_slack 20
# Small margins on extracted wires: sign-off extracts again and times each corner alone.
set eco_setup_margin 5
set eco_hold_margin 5
# the extracted slew of a few long nets sits within 1% of its limit
set eco_slew_margin 5
set eco_hold_cell HB1xp67_ASAP7_75t_L
set eco_patch_setup_slack 50
