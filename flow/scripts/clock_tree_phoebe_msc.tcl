set stage_corners {slow fast}
source flow/scripts/open.tcl
open_stage detail_place
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_routing_layers

# port buffers
# Setup repair at the detailed placement takes out the buffer of an input that meets a single gate
# (the accept gate of fab1_req_valid). It is put back before the tree, so that the repairs below
# see it.
restore_port_buffers "clock tree"
detailed_placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the slices' own insertion, measured on the slice's routed database at each corner
set inside {}
foreach corner $stage_corners {
    set report [file join [file dirname $build] $slice_master reports clock_$corner.rpt]
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[lindex $line 0] eq "registers"} {
            dict set inside $corner [dict get [lrange $line 1 end] mean]
        }
    }
    close $handle
    if {![dict exists $inside $corner]} {
        error "clock tree: $report gives no insertion of the slice"
    }
}
puts "clock tree: slice insertion [dict get $inside slow] ps slow, [dict get $inside fast] ps fast"

proc place_buffer {master name x y input output} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend ::spine_cells $name
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    lappend ::spine_nets $name
    return $net
}

proc buffered_line {from to start_net name} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / $::clock_spine_step)))}]
    set net $start_net
    for {set step 1} {$step <= $steps} {incr step} {
        set share [expr {double($step) / $steps}]
        set next [clock_net ${name}_$step]
        place_buffer $::clock_spine_buffer ${name}_buf$step \
            [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $net $next
        set net $next
    }
    return $net
}

proc pin_point {iterm} {
    lassign [[$iterm getInst] getLocation] origin_x origin_y
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    list [expr {($origin_x + ([$shape xMin] + [$shape xMax]) / 2) / double($::dbu)}] \
        [expr {($origin_y + ([$shape yMin] + [$shape yMax]) / 2) / double($::dbu)}]
}

# spine
# The port's net is taken apart and the slices are clocked by a tree of strong buffers on wide
# wires along the strip's south edge. A trunk runs from the west pin to the midpoint of the slices'
# taps and splits there, each half again at the midpoint of its pair, so that every slice's pin is
# reached over the same length of wire and the same number of cells. A spine from the west pin
# with delay cells at the near taps met the slices at one corner only, since the spine is half
# wire and the delay cells are all cell.
set port_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        if {[[$iterm getInst] getName] ni $slice_instances} {
            lappend sinks $iterm
        }
    }
}
set spine_cells {}
set spine_nets {}

set slice_pins {}
set taps {}
foreach name $slice_instances {
    set iterm [[$block findInst $name] findITerm clk]
    dict set slice_pins $name $iterm
    lassign [pin_point $iterm] x y
    dict set taps $name $x
}
set spine_y [expr {$y + $clock_spine_offset}]
set port_x [expr {[[$block getDieArea] xMin] / double($dbu) + $clock_spine_offset}]

proc tap_centre {names} {
    set xs [lmap name $names {dict get $::taps $name}]
    expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}
}

# Each level of the tree runs 4 um north of the one before, so that the trunk and the branch that
# doubles back along it neither share cells nor lie on one track.
proc spine_branch {names from net {level 0}} {
    set start_y [expr {$::spine_y + 2 * $level * $::clock_spine_offset}]
    set end_y [expr {$start_y + 2 * $::clock_spine_offset}]
    if {[llength $names] == 1} {
        set name [lindex $names 0]
        set end [dict get $::taps $name]
        dict set ::tap_nets $name [buffered_line [list $from $start_y] [list $end $end_y] $net clk_spine_$name]
        return
    }
    set end [tap_centre $names]
    set net [buffered_line [list $from $start_y] [list $end $end_y] $net clk_spine_[join $names _]]
    set sorted [lsort -real -index 1 [lmap name $names {list $name [dict get $::taps $name]}]]
    set half [expr {[llength $sorted] / 2}]
    incr level
    spine_branch [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}] $end $net $level
    spine_branch [lmap item [lrange $sorted $half end] {lindex $item 0}] $end $net $level
}

set net [clock_net clk_spine_0]
place_buffer $clock_spine_buffer clk_spine_buf0 $port_x $spine_y $port_net $net
set tap_nets {}
spine_branch $slice_instances $port_x $net

# Each slice's pin is joined to its tap once the top's tree is built. Delay that balances the
# slices goes in front of the pin, at the tap.
# root of the top's tree
# The top's tree by itself takes about 500 ps from its root to its registers, most of it below
# the clock gates, whose registers span up to 480 um of the strip. A root on a tap would add the
# spine to that, so the root hangs on the port beside the spine's first buffer.
set root_net [odb::dbNet_create $block clk_top]
$root_net setSigType CLOCK
set root [place_buffer $clock_root_buffer clk_top_buf $port_x [expr {$spine_y + $clock_spine_offset}] \
    $port_net $root_net]
set root_head [$root findITerm A]
foreach iterm $sinks {
    $iterm connect $root_net
}

# spine wires
# Wide wires on the two top layers cut the spine's resistance, and wide spacing keeps its coupling
# low. The width is one of the layers' allowed wide widths (0.16 um). Wire delay is the same at
# both corners while the cells scale with the corner, so the less of the spine is wire, the
# closer the slices follow the top's tree at each corner.
set widths [concat {*}[lmap layer $clock_spine_layers {list $layer $clock_spine_width}]]
set spacings [concat {*}[lmap layer $clock_spine_layers {list $layer $clock_spine_spacing}]]
create_ndr -name clock_spine -width $widths -spacing $spacings
foreach name $spine_nets {
    assign_ndr -ndr clock_spine -net $name
}
set_net_routing -layers [join [list [lindex $clock_spine_layers 0] [lindex $clock_spine_layers end]] -] [get_nets $spine_nets]

# tree of the top's sinks
# The tree builder starts at the clock's source and takes in every sink of the clock, the slices'
# pins and the spine included. The clock is therefore defined at the root buffer's output while
# the tree is built, and at the port again once the constraints are read, and the slices' pins
# are joined to their taps only then.
set period [get_property [get_clocks clk] period]
create_clock -name clk -period $period [get_pins clk_top_buf/Y]
set_wire_rc -clock -layers $clock_estimate_layers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -no_gate_clones
read_constraints
set_propagated_clock [all_clocks]
dict for {name net} $tap_nets {
    [dict get $slice_pins $name] connect $net
}
detailed_placement

# The spine is mostly wire, which placement estimates take short, so it is balanced on global
# routes.
proc routed_estimate {} {
    detailed_placement
    global_route -allow_congestion
    estimate_parasitics -global_routing
}
routed_estimate

# balance
# Each slice's registers are brought to the top's on the mean of both corners, with delay in
# front of the slice's pin. Where the far slices come later than the top's registers, the top's
# root gets delay too, but only as much as keeps the top's mean at the slow corner within its
# budget (clock_top_limit). Global routes read the top's tree 30 to 55 ps longer than it comes
# out once routed, while they read the spine about right, so the top's figure is taken less
# that difference (clock_top_estimate_gain). A delay cell at the root, which drives the root
# buffer, adds more than one in front of a slice's pin (clock_top_delay_step). The spine is
# mostly wire, which is the same at both corners, while the trees are mostly cells, so a slice
# that is met on the mean of the corners comes a little early at the slow corner and late at the
# fast one.
set ::clock_tree_built 1
proc arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock tree: no rising clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc balance_figures {} {
    set figures {}
    foreach corner $::stage_corners {
        dict set figures top $corner [expr {[mean_clock_arrival clk $corner] - [dict get $::clock_top_estimate_gain $corner]}]
        foreach name $::slice_instances {
            dict set figures $name $corner [expr {[arrival [get_pins $name/clk] $corner] + [dict get $::inside $corner]}]
        }
    }
    return $figures
}

proc mean_of_corners {values} {
    expr {[tcl::mathop::+ {*}[dict values $values]] / double([dict size $values])}
}

proc report_balance {figures} {
    set text "clock tree: registers at"
    dict for {name values} $figures {
        append text " $name"
        dict for {corner time} $values {
            append text [format " %.1f" $time]
        }
        append text ";"
    }
    puts $text
}

proc delay_chain {head count name} {
    set net [$head getNet]
    set driver [$net getFirstOutput]
    set anchor [expr {$driver eq "NULL" ? [$head getInst] : [$driver getInst]}]
    lassign [$anchor getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
        set delayed [clock_net ${name}_$step]
        $head disconnect
        $head connect $delayed
        place_buffer $::clock_delay_buffer ${name}_${step}_buf [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $net $delayed
        set net $delayed
    }
}

# The spine's global routes move by up to 30 ps from one call to the next, so rounds that chase
# the last few ps only push the whole tree later. The delay is worked out from one estimate and
# placed at once.
set figures [balance_figures]
report_balance $figures
set step [mean_of_corners $clock_delay_step]
set top [mean_of_corners [dict get $figures top]]
# The slices' branches are alike by construction and their estimates differ only by the global
# routes, so the slices are taken at their mean and every slice gets the same delay.
set slices [expr {[tcl::mathop::+ {*}[lmap name $slice_instances {mean_of_corners [dict get $figures $name]}]] / [llength $slice_instances]}]
set top_step [mean_of_corners $clock_top_delay_step]
set top_count [expr {max(0, int(round(($slices - $top) / $top_step)))}]
set room [expr {int(floor(($clock_top_limit - [dict get $figures top slow]) / [dict get $clock_top_delay_step slow]))}]
set top_count [expr {max(0, min($top_count, $room))}]
if {$top_count > 0} {
    delay_chain $root_head $top_count clk_delay_top
}
set top [expr {$top + $top_count * $top_step}]
set delay_count $top_count
set count [expr {int(round(($top - $slices) / $step))}]
foreach name $slice_instances {
    if {$count > 0} {
        delay_chain [dict get $slice_pins $name] $count clk_delay_$name
        incr delay_count $count
    }
}
routed_estimate
report_balance [balance_figures]
puts "clock tree: $delay_count delay buffers"

# The spine and its delays were placed by hand, and timing repair must leave them as they are.
set_dont_touch [get_cells $spine_cells]
set_dont_touch [get_nets $spine_nets]

# budgets again, now from the tree's mean arrival, then setup and hold at both corners
read_constraints
estimate_parasitics -placement
repair_timing -setup
# Every input needs about 10% of the tree's insertion of hold delay, which one of the kit's delay
# cells gives where plain buffers take three, so they are freed for this repair.
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement

report_clock_skew
report_design_area
save_stage clock_tree
