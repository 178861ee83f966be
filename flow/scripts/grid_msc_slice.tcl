# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails on M1 and M2, straps on M5 and M6; the M6 straps are the slice's supply pins,
# which the top joins from M7, and the M5 straps stop at the core to leave the edges to pins
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer_horizontal
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer_vertical -width $strap_width_vertical \
    -spacing 0.072 -pitch $strap_pitch_vertical -offset 1.0
add_pdn_stripe -grid core -layer $strap_layer_horizontal -width $strap_width_horizontal \
    -spacing 0.096 -pitch $strap_pitch_horizontal -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer_vertical]
add_pdn_connect -grid core -layers [list $strap_layer_vertical $strap_layer_horizontal]

# the buffer macros' M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name macros -macro -cells $macro_master -orient {R0 MY MX R180} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers [list M4 $strap_layer_vertical]

pdngen
