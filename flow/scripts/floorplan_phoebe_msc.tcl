source flow/scripts/open.tcl
read_verilog $build/synth.v
link_design $level
read_constraints
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# sizes from the netlist
# The slices stand in a row along the south edge with narrow channels between them, so the
# slice width sets the die width. The strip above them holds the top's cells and the four
# predictor macros at the slices' start utilization, but it must be at least as high as the
# crossbar's centre cut needs, which is the larger figure at this size.
set slice_lib_cell [$db findMaster $slice_master]
set slice_width [expr {[$slice_lib_cell getWidth] / double($dbu)}]
set slice_height [expr {[$slice_lib_cell getHeight] / double($dbu)}]
set predictor_lib_cell [$db findMaster $predictor_master]
set predictor_width [expr {[$predictor_lib_cell getWidth] / double($dbu)}]
set predictor_height [expr {[$predictor_lib_cell getHeight] / double($dbu)}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq $predictor_master} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match DFFHQN* [$master getName]]} {
        set cell_area [expr {$cell_area + 0.27 * $row_height}]
    }
}
set slice_count [llength $slice_instances]
set core_width [expr {$slice_count * $slice_width + ($slice_count - 1) * $slice_channel}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set strip_needed [expr {($cell_area + $macro_area) / 0.66 / $core_width}]

# The outline is fixed at RTL freeze. The slices' row and the strip's height must still fit it.
set die_width $top_die_width
set die_height $top_die_height
set core_height [expr {$die_height - 2 * $core_margin}]
set strip [expr {$core_height - $port_buffer_band - $slice_height}]
if {abs($core_width + 2 * $core_margin - $die_width) > $site_width || $strip < max($strip_height, $strip_needed) - $row_height} {
    error "top: the fixed outline does not hold the slices and the strip"
}
puts "top: cells [format %.0f $cell_area] um2, predictor [format %.0f $macro_area] um2, strip [format %.1f $strip] um ([format %.1f $strip_needed] um for the cells)"
puts "top: die [format %.2f $die_width] x [format %.2f $die_height] um, aspect [format %.2f [expr {$die_width / $die_height}]]"

# outline, rows and tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# slices, west to east in slice order
# A band of rows under them holds the DRAM port buffers, so that each stub stays a few um long.
set slice_y [expr {$core_margin + $port_buffer_band}]
set column 0
foreach name $slice_instances {
    set x [expr {$core_margin + $column * ($slice_width + $slice_channel)}]
    set x [expr {round($x / $site_width) * $site_width}]
    place_macro -macro_name $name -location [list $x $slice_y] -orientation R0
    incr column
}

# predictor banks
# They stand upright, two at each end of the strip and flush with its north edge. Their pins
# are on one long side, which faces the die centre: the outer bank of each end looks into a
# collar channel in front of the inner one, and the inner one into the strip's logic.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $predictor_master} continue
    if {![regexp {(\d+)\D*$} [regsub {u_macro$} [$inst getName] {}] -> bank]} {
        error "floorplan: no place for macro [$inst getName]"
    }
    dict set banks $bank $inst
}
set bank_y [expr {$core_margin + $core_height - $predictor_height}]
set bank_y [expr {floor(($bank_y - $core_margin) / $row_height) * $row_height + $core_margin}]
set west_edge $core_margin
set east_edge [expr {$die_width - $core_margin}]
set bank_x [dict create \
    0 [list $west_edge MY] \
    1 [list [expr {$west_edge + $predictor_width + $predictor_channel}] MY] \
    2 [list [expr {$east_edge - 2 * $predictor_width - $predictor_channel}] R0] \
    3 [list [expr {$east_edge - $predictor_width}] R0]]
dict for {bank inst} $banks {
    lassign [dict get $bank_x $bank] x orient
    place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orient
}

# taps and end caps; the rows in the channels between slices are cut away with the halos
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [expr {$slice_channel / 2 + 0.1}] -halo_width_y $macro_halo

# pins
# Clock, reset and test pins enter from the west edge at the height of the strip. Port 0 lies
# in the west half of the north edge next to the centre line, and port 1 is its mirror image.
# Each DRAM pin stands straight below the pin of its slice.
set strip_bottom [expr {$slice_y + $slice_height}]
set strip_middle [expr {($strip_bottom + $die_height) / 2}]
place_pin -pin_name clk -layer $pin_layer_horizontal -location [list 0 $strip_middle] -force_to_die_boundary

set west {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[regexp {^(rst_n|scan_en|test_mode|scan_in|scan_out)} $name]} {
        lappend west $name
    }
}
set fabric0 {}
set fabric1 {}
foreach term [$block getBTerms] {
    if {[string match fab0_* [$term getName]]} {
        lappend fabric0 [$term getName]
    }
    if {[string match fab1_* [$term getName]]} {
        lappend fabric1 [$term getName]
    }
}
set center [expr {$die_width / 2}]
set fabric_span [expr {[llength $fabric0] * 2 * 0.064 / 2 + 10.0}]
set_io_pin_constraint -pin_names $west -region left:[format %.2f $strip_bottom]-[format %.2f $die_height]
set_io_pin_constraint -pin_names $fabric0 \
    -region top:[format %.2f [expr {$center - $fabric_span}]]-[format %.2f [expr {$center - 2.0}]]
set_io_pin_constraint -pin_names $fabric1 \
    -region top:[format %.2f [expr {$center + 2.0}]]-[format %.2f [expr {$center + $fabric_span}]]

# DRAM pins, from the slice's own pin shapes
foreach name $slice_instances {
    set inst [$block findInst $name]
    regexp {(\d+)$} $name -> slice
    lassign [$inst getLocation] origin_x origin_y
    foreach mterm [$slice_lib_cell getMTerms] {
        set pin [$mterm getName]
        if {![string match dram_* $pin]} continue
        set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set x [expr {($origin_x + ([$shape xMin] + [$shape xMax]) / 2) / double($dbu)}]
        set layer [[$shape getTechLayer] getName]
        place_pin -pin_name [string map [list dram_ dram${slice}_] $pin] -layer $layer \
            -location [list $x 0] -force_to_die_boundary
    }
}

place_pins -ver_layers $pin_layer_vertical -hor_layers $pin_layer_horizontal \
    -min_distance 2 -min_distance_in_tracks

# port 1 mirrors port 0 about the centre line
foreach name $fabric0 {
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set x [expr {$die_width - ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set layer [[$box getTechLayer] getName]
    place_pin -pin_name [string map {fab0_ fab1_} $name] -layer $layer -location [list $x $die_height] -force_to_die_boundary
}

# power grid
source flow/scripts/grid_$level.tcl

save_stage floorplan
