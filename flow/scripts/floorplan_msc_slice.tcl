source flow/scripts/open.tcl
read_verilog $build/synth.v
link_design $level
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# sizes from the netlist
# The core holds the cells, the scan flops' growth over the plain ones and the macros at
# the start utilization. Four slices in a row under a 110 um strip make a die of about 3:1
# only if a slice is a little wider than high, so its aspect is 1.25. Its width must also
# take two rows of nine macros, each pair facing one collar channel, which must stay 14 um
# wide inside its halos because narrower rows beside a macro get no taps.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match DFFHQN* [$master getName]]} {
        set scan_growth [expr {$scan_growth + 0.27 * $row_height}]
    }
}
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $core_utilization}]

set macro_lib_cell [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$macro_lib_cell getWidth] / double($dbu)}]
set macro_height [expr {[$macro_lib_cell getHeight] / double($dbu)}]
set channels [expr {($macros_per_row + 1) / 2}]
set band_width [expr {$macros_per_row * $macro_width + $channels * $collar_channel + ($channels - 1) * $macro_gap}]
set band_height [expr {$macro_south_margin + 2 * $macro_height + $macro_row_gap}]

# The outline is fixed at RTL freeze, so that a netlist change moves the utilization and
# never the die. The start utilization it was set from is reported against it.
set die_width $slice_die_width
set die_height $slice_die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
if {$core_width < $band_width || $core_height < $band_height + $macro_north_margin} {
    error "slice: the fixed outline does not hold the macro rows"
}
puts "slice: cells [format %.0f $cell_area] um2, scan growth [format %.0f $scan_growth] um2, macros [format %.0f $macro_area] um2"
puts "slice: core [format %.2f $core_width] x [format %.2f $core_height] um, start utilization [format %.1f [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]%, [format %.0f $core_area] um2 of core at $core_utilization"

# outline, rows and tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# buffer macros
# Each row holds banks 0 to 8 from west to east. Banks pair up around one collar channel:
# the even bank of a pair is mirrored so that its pins face east, the odd one faces west.
# Pairs stand back to back a small gap apart, since the macros' obstructions fill their
# whole outline on M1 to M3. Bank 8 has no partner and faces west from the east end of the row.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    if {![regexp {(u_rbuf|u_wbuf)\D*(\d+)} [$inst getName] -> row bank]} {
        error "floorplan: no place for macro [$inst getName]"
    }
    dict set macros $row $bank $inst
}
set channel [expr {($core_width - $macros_per_row * $macro_width - ($channels - 1) * $macro_gap) / $channels}]
puts "slice: collar channels [format %.2f $channel] um"

set wbuf_y [expr {$core_margin + $macro_south_margin}]
set rbuf_y [expr {$wbuf_y + ceil(($macro_height + $macro_row_gap) / $row_height) * $row_height}]
set row_y [dict create u_wbuf $wbuf_y u_rbuf $rbuf_y]
foreach row $macro_rows {
    set y [dict get $row_y $row]
    for {set bank 0} {$bank < $macros_per_row} {incr bank} {
        set x [expr {$core_margin + ($bank / 2) * ($channel + 2 * $macro_width + $macro_gap)}]
        set orient MY
        if {$bank % 2} {
            set x [expr {$x + $macro_width + $channel}]
            set orient R0
        }
        if {$bank == $macros_per_row - 1} {
            set x [expr {$core_margin + $core_width - $macro_width}]
            set orient R0
        }
        set inst [dict get $macros $row $bank]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    }
}

# taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Crossbar, configuration, BIST and test pins face the top's strip on the north edge, the DRAM
# pins face the PHY on the south edge, and the clock enters at the middle of the north edge.
place_pin -pin_name clk -layer $pin_layer_vertical \
    -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
set north {}
set south {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND} || $name eq "clk"} continue
    if {[string match dram_* $name]} {
        lappend south $name
    } else {
        lappend north $name
    }
}
# The DRAM pins are spread evenly along the whole south edge, command, read and write in
# bus order, so that the top's port buffers and stubs under them do not crowd.
set south [lsort -dictionary $south]
set track 0.048
set pitch [expr {floor(($die_width - 4 * $core_margin) / [llength $south] / $track) * $track}]
set x [expr {2 * $core_margin}]
foreach name $south {
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
set_io_pin_constraint -pin_names $north -region top:*
place_pins -ver_layers $pin_layer_vertical -hor_layers $pin_layer_horizontal \
    -min_distance 2 -min_distance_in_tracks

# power grid
source flow/scripts/grid_$level.tcl

save_stage floorplan
