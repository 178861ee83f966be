# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip: cell rails on M1 and M2 and straps on M5 and M6 as in a slice, then M7 up to the
# M8 and M9 mesh, which integration feeds from its bumps
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer_m9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer $strap_layer_vertical -width $strap_width_vertical \
    -spacing 0.32 -pitch $strap_pitch_vertical -offset 2.0
add_pdn_stripe -grid core -layer $strap_layer_m8 -width $strap_width_m8 \
    -spacing 1.6 -pitch $strap_pitch_m8 -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer $strap_layer_m9 -width $strap_width_m9 \
    -spacing 1.6 -pitch $strap_pitch_m9 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between these layers break the cut spacing rules, so the cuts
# are spread to the pitches that pass.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 supply pins meet the M7 straps that cross them
define_pdn_grid -name slices -macro -cells $slice_master -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# predictor banks: their M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name predictor -macro -cells $predictor_master -orient {R0 MY MX R180} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid predictor -layers {M4 M5}

pdngen
