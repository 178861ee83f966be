# timing corners of the layout stages
set corners {slow}

# floorplan
# outline at RTL freeze, from a start utilization of 66% at an aspect of 1.25
set slice_die_width 181.17
set slice_die_height 145.53
set core_utilization 0.66
set core_margin 1.08
set macro_master fakeregfile_64x64
set macro_rows {u_rbuf u_wbuf}
set macros_per_row 9
set macro_south_margin 10.8
# The rows stand 8.1 um apart, so that buses along the rows have a channel with every layer
# between them. Over the macros only M4 to M6 are free, and detailed routing did not converge there.
set macro_row_gap 8.1
set macro_north_margin 20.0
set collar_channel 16.0
set macro_gap 0.5
set macro_halo 1.0
set pin_layer_vertical M5
set pin_layer_horizontal M4

# power grid
set rail_width 0.018
set strap_layer_vertical M5
set strap_width_vertical 0.216
set strap_spacing_vertical 0.072
set strap_pitch_vertical 3.6
set strap_offset_vertical 1.0
set row_end_inset 0.2
set row_end_reach 1.2
set macro_strap_pitch 2.5
set macro_strap_offset 1.35
set strap_layer_horizontal M6
set strap_width_horizontal 0.288
set strap_pitch_horizontal 5.4
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# placement
set place_density 0.72
set place_seed 1
set place_routability 0
# Setup repair keeps 30 ps in hand after placement and after the tree, about what the route and
# extraction took from the slice's paths. Global routing reads wires pessimistically, so it gets none.
set setup_margin 30

# scan
set scan_chains 32
set scan_first_port 0

# clock tree
set clock_routing_layers M4-M6
set clock_estimate_layers {M5 M6}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set hold_margin 8
set hold_parasitics global_routing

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
set top_routing_layer M6

# eco
# Small margins on extracted wires: sign-off extracts again and times each corner alone.
set eco_repairs {design setup hold}
set eco_setup_margin 5
set eco_hold_margin 5
# the extracted slew of a few long nets sits within 1% of its limit
set eco_slew_margin 5
set eco_hold_cell HB1xp67_ASAP7_75t_L
set eco_patch_setup_slack 50
