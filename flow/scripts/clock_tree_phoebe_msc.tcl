set stage_corners {slow fast}
source flow/scripts/open.tcl
open_stage detail_place
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_routing_layers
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
# The port's net is taken apart and a spine of strong buffers on wide wires runs from the west
# pin along the strip's south edge, with a buffer at each slice's clock pin as the tap for that
# slice. The far slice is then reached through as few cells as the distance allows, and the
# nearer taps get delay at their drops.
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

set net [clock_net clk_spine_0]
place_buffer $clock_spine_buffer clk_spine_buf0 $port_x $spine_y $port_net $net
set from $port_x
set tap_nets {}
foreach name $slice_instances {
    set net [buffered_line [list $from $spine_y] [list [dict get $taps $name] $spine_y] $net clk_spine_$name]
    dict set tap_nets $name $net
    set from [dict get $taps $name]
}

# slice drops, joined to the slices' pins once the top's tree is built
set drop_heads {}
set drop_nets {}
foreach name $slice_instances {
    set drop_net [clock_net clk_drop_$name]
    set drop [place_buffer $clock_drop_buffer clk_drop_${name}_buf [dict get $taps $name] $spine_y \
        [dict get $tap_nets $name] $drop_net]
    dict set drop_heads $name [$drop findITerm A]
    dict set drop_nets $name $drop_net
}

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
# Wide wires on the two top layers halve the spine's resistance, and double spacing keeps its
# coupling low.
set doubled [concat {*}[lmap layer $clock_spine_layers {list $layer *2}]]
create_ndr -name clock_spine -width $doubled -spacing $doubled
foreach name $spine_nets {
    assign_ndr -ndr clock_spine -net $name
}
set_net_routing -layers [join [list [lindex $clock_spine_layers 0] [lindex $clock_spine_layers end]] -] [get_nets $spine_nets]

# tree of the top's sinks
# The tree builder starts at the clock's source and takes in every sink of the clock, the slices'
# pins and the spine included. The clock is therefore defined at the root buffer's output while
# the tree is built, and at the port again once the constraints are read, and the slices' pins
# are joined to their drops only then.
set period [get_property [get_clocks clk] period]
create_clock -name clk -period $period [get_pins clk_top_buf/Y]
set_wire_rc -clock -layers $clock_estimate_layers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -no_gate_clones
read_constraints
set_propagated_clock [all_clocks]
dict for {name net} $drop_nets {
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
# The slices' registers and the top's are brought to the later of them on the mean of both
# corners, with delay in front of the earlier drops or the top's root.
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
    foreach name $::slice_instances {
        set pin [get_pins $name/clk]
        dict set figures $name [expr {([arrival $pin slow] + [dict get $::inside slow] + [arrival $pin fast] + [dict get $::inside fast]) / 2.0}]
    }
    dict set figures top [expr {([mean_clock_arrival clk slow] + [mean_clock_arrival clk fast]) / 2.0}]
    return $figures
}

proc delay_chain {head count name} {
    set net [$head getNet]
    for {set step 0} {$step < $count} {incr step} {
        set delayed [clock_net ${name}_$step]
        $head disconnect
        $head connect $delayed
        lassign [[$head getInst] getLocation] x y
        place_buffer $::clock_delay_buffer ${name}_${step}_buf [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $net $delayed
        set net $delayed
    }
}

set heads [dict merge $drop_heads [dict create top $root_head]]
set delay_count 0
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    set figures [balance_figures]
    puts "clock tree: registers by group, mean of corners: [dict map {name time} $figures {format %.1f $time}]"
    set latest [tcl::mathfunc::max {*}[dict values $figures]]
    set added 0
    dict for {name time} $figures {
        set count [expr {min($clock_delay_most, int(round(($latest - $time) / $clock_delay_step)))}]
        if {$latest - $time > $clock_balance_tolerance && $count > 0} {
            delay_chain [dict get $heads $name] $count clk_delay_${name}_$round
            incr added $count
        }
    }
    if {!$added} {
        break
    }
    incr delay_count $added
    routed_estimate
}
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
