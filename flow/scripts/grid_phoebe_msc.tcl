# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip: cell rails on M1 and M2 and straps on M5 and M6 as in a slice, then M7 up to the
# M8 and M9 mesh, which integration feeds from its bumps. M9 may be at most 2 um wide, so
# each rail has a 1.8 um strap every 12.5 um, and every fourth one runs under a column of its
# bumps. M8 is dense, because it spreads the slices' current to the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer_m9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -spacing $strap_spacing_m5 \
    -pitch $strap_pitch_m5 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer $strap_layer_vertical -width $strap_width_vertical \
    -spacing 0.32 -pitch $strap_pitch_vertical -offset 2.0
add_pdn_stripe -grid core -layer $strap_layer_m8 -width $strap_width_m8 \
    -spacing [expr {$strap_pitch_m8 / 2 - $strap_width_m8}] -pitch $strap_pitch_m8 \
    -offset $strap_offset_m8 -extend_to_boundary
add_pdn_stripe -grid core -layer $strap_layer_m9 -width $strap_width_m9 \
    -spacing [expr {$strap_pitch_m9 / 2 - $strap_width_m9}] -pitch $strap_pitch_m9 \
    -offset $strap_offset_m9 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between these layers break the cut spacing rules, so the cuts
# are spread to the pitches that pass.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# Their M6 supply pins meet the M7 straps that cross them. The drop analysis draws a slice's current at the middle of each of its M6 pin shapes, which
# are the full-width straps and short pieces at both edges. The M7 pairs over a slice are
# spaced so that one stands on its west edge, one on its middle and one on its east edge.
define_pdn_grid -name slices -macro -cells $slice_master -halo {0 0 0 0} -voltage_domains CORE
set slice_strap_pitch [expr {($slice_width - 2 * $slice_strap_offset) / $slice_strap_intervals}]
add_pdn_stripe -grid slices -layer $strap_layer_vertical -width $strap_width_vertical \
    -spacing 0.32 -pitch [format %.3f $slice_strap_pitch] -offset $slice_strap_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# predictor banks
# As in a slice, the drop analysis draws a bank's current from the middle of each M4 supply
# bar, so each bank gets its own M5 pairs with one over its middle.
define_pdn_grid -name predictor -macro -cells $predictor_master -orient {R0 MY MX R180} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_stripe -grid predictor -layer M5 -width $strap_width_m5 -spacing $strap_spacing_m5 \
    -pitch $predictor_strap_pitch -offset $predictor_strap_offset
add_pdn_connect -grid predictor -layers {M4 M5}
add_pdn_connect -grid predictor -layers {M5 M6}

pdngen
narrow_macro_vias
