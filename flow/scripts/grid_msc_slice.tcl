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
    -spacing $strap_spacing_vertical -pitch $strap_pitch_vertical -offset $strap_offset_vertical
add_pdn_stripe -grid core -layer $strap_layer_horizontal -width $strap_width_horizontal \
    -spacing 0.096 -pitch $strap_pitch_horizontal -offset 1.0 -extend_to_boundary

# row ends beside the macros
# A row cut by a macro's halo is fed along its thin M1 and M2 rails from the nearest M5 pair,
# which the regular pitch can leave up to 3.6 um away, and the clock leaf buffers at those
# ends dropped most. Each such end gets a pair of its own unless a regular pair lies over its
# first $row_end_reach um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set core_west [expr {[$core_box xMin] / double($dbu)}]
set core_east [expr {[$core_box xMax] / double($dbu)}]
set pair [expr {2 * $strap_width_vertical + $strap_spacing_vertical}]
set regular {}
for {set x [expr {$core_west + $strap_offset_vertical}]} {$x < $core_east} {set x [expr {$x + $strap_pitch_vertical}]} {
    lappend regular $x
}

set row_ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set west [expr {[$box xMin] / double($dbu)}]
    set east [expr {[$box xMax] / double($dbu)}]
    if {$west > $core_west + $site_width} {
        lappend row_ends [list $west 1]
    }
    if {$east < $core_east - $site_width} {
        lappend row_ends [list $east -1]
    }
}

foreach row_end [lsort -unique $row_ends] {
    lassign $row_end edge side
    set fed 0
    set x [expr {$side > 0 ? $edge + $row_end_inset : $edge - $row_end_inset - $pair}]
    foreach left $regular {
        set near [expr {$side > 0 ? $left - $edge : $edge - $left - $pair}]
        set far [expr {$near + $pair}]
        if {$near >= 0 && $far <= $row_end_reach} {
            set fed 1
        }
        # a regular pair across the row end: keep clear of it
        if {$far > 0 && $near < 0} {
            set clear [expr {$pair + 4 * $strap_spacing_vertical}]
            set x [expr {$side > 0 ? max($x, $left + $clear) : min($x, $left - $clear)}]
        }
    }
    if {$fed} continue
    add_pdn_stripe -grid core -layer $strap_layer_vertical -width $strap_width_vertical \
        -spacing $strap_spacing_vertical -pitch $strap_pitch_vertical \
        -offset [format %.3f [expr {$x - $core_west}]] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer_vertical]
add_pdn_connect -grid core -layers [list $strap_layer_vertical $strap_layer_horizontal]

# buffer macros
# The drop analysis draws a macro's current from the middle of each M4 supply bar, so the
# macro gets its own M5 pairs, one over its middle and one near each side, in place of the
# regular ones that happen to cross it.
define_pdn_grid -name macros -macro -cells $macro_master -orient {R0 MY MX R180} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_stripe -grid macros -layer $strap_layer_vertical -width $strap_width_vertical \
    -spacing $strap_spacing_vertical -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers [list M4 $strap_layer_vertical]
add_pdn_connect -grid macros -layers [list $strap_layer_vertical $strap_layer_horizontal]

pdngen
narrow_macro_vias
