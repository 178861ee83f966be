set stage_corners {slow fast}
source flow/scripts/open.tcl
open_stage detail_place
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_routing_layers

# port buffers
# Setup repair at the detailed placement takes out the buffer of an input that meets a single gate
# (the accept gate of fab1_req_valid), and every port that switches must have its buffer. It is put
# back before the tree, so that the repairs below see it.
set port_buffer_cell BUFx2_ASAP7_75t_L
foreach port [get_ports -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || [get_full_name $port] eq "clk"} {
        continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set master [get_property [get_cells -of_objects $load] ref_name]
        if {![string match BUF* $master] && ![string match HB* $master]} {
            puts "clock tree: buffer for [get_full_name $port]"
            insert_buffer -net $net -buffer_cell $port_buffer_cell -buffer_name port_buffer
            break
        }
    }
}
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

# slice clock pins off the register tree
# A slice clocks its registers about 250 ps behind its pin, so the pins get a branch of their own
# and the register tree is built without them.
set port_net [[$block findBTerm clk] getNet]
set slice_net [odb::dbNet_create $block clk_slices]
$slice_net setSigType CLOCK
set slice_pins {}
foreach name $slice_instances {
    set iterm [[$block findInst $name] findITerm clk]
    $iterm disconnect
    $iterm connect $slice_net
    lappend slice_pins $iterm
}

# register tree, with the predictor macros and clock gates
set_wire_rc -clock -layers $clock_estimate_layers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# slice branch
# It leaves the register tree's trunk where the trunk first splits, so the trunk from the west pin
# is common to both and its variation cancels on paths between the levels. From there one half
# runs to each pair of slices and a drop reaches each slice's pin. The halves differ in length
# wherever the split lies, so each is balanced on its own.
proc place_buffer {master name x y input output} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc buffered_line {from to start_net name} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / $::clock_branch_step)))}]
    set net $start_net
    for {set step 1} {$step <= $steps} {incr step} {
        set share [expr {double($step) / $steps}]
        set next [clock_net ${name}_$step]
        place_buffer $::clock_branch_buffer ${name}_buf$step \
            [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $net $next
        set net $next
    }
    return $net
}

proc loads {net} {
    lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}
}

set tap_net $port_net
while {[llength [loads $tap_net]] == 1} {
    set trunk_buffer [[lindex [loads $tap_net] 0] getInst]
    set next [[$trunk_buffer findITerm Y] getNet]
    if {[llength [loads $next]] > 1} {
        break
    }
    set tap_net $next
}
if {![info exists trunk_buffer]} {
    error "clock tree: the port drives no single trunk buffer"
}
lassign [$trunk_buffer getLocation] tap_x tap_y
set tap_x [expr {$tap_x / double($dbu)}]
set tap_y [expr {$tap_y / double($dbu)}]
puts "clock tree: slice branch leaves the trunk at [$tap_net getName] ([format %.1f $tap_x], [format %.1f $tap_y])"

set pin_points {}
foreach iterm $slice_pins {
    set inst [$iterm getInst]
    lassign [$inst getLocation] origin_x origin_y
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set x [expr {($origin_x + ([$shape xMin] + [$shape xMax]) / 2) / double($dbu)}]
    set y [expr {($origin_y + [$shape yMax]) / double($dbu)}]
    dict set pin_points [$inst getName] [list $x $y]
}

set half_heads {}
foreach pair [list [lrange $slice_instances 0 1] [lrange $slice_instances 2 3]] half {west east} {
    lassign [dict get $pin_points [lindex $pair 0]] first_x pin_y
    lassign [dict get $pin_points [lindex $pair 1]] second_x
    set half_x [expr {($first_x + $second_x) / 2.0}]
    set half_net [buffered_line [list $tap_x $tap_y] [list $half_x $tap_y] $tap_net clk_slice_$half]
    dict set half_heads $half [[$block findInst clk_slice_${half}_buf1] findITerm A]
    foreach name $pair {
        set pin_x [lindex [dict get $pin_points $name] 0]
        set drop_net [buffered_line [list $half_x $tap_y] [list $pin_x [expr {$pin_y + 2.0}]] $half_net clk_$name]
        set iterm [[$block findInst $name] findITerm clk]
        $iterm disconnect
        $iterm connect $drop_net
    }
}
odb::dbNet_destroy $slice_net
detailed_placement

# The branch is mostly wire, which placement estimates take about 30 ps short on the far half,
# so it is balanced on global routes.
proc routed_estimate {} {
    detailed_placement
    global_route -allow_congestion
    estimate_parasitics -global_routing
}
routed_estimate

# balance
# Each half is matched to the top's registers on the mean of both corners: a half whose slices
# come early gets delay at its head, and slices that come late get delay at the head of the
# register tree below the tap. Rounds stop when the gap is within the tolerance or its sign
# turns, since another buffer would only move it the other way.
proc arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock tree: no rising clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc gap {names corner} {
    set registers [mean_clock_arrival clk $corner]
    set pins [lmap name $names {arrival [get_pins $name/clk] $corner}]
    set slices [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + [dict get $::inside $corner]}]
    return [expr {$slices - $registers}]
}

proc half_slices {half} {
    expr {$half eq "west" ? [lrange $::slice_instances 0 1] : [lrange $::slice_instances 2 3]}
}

proc corner_gap {half} {
    expr {([gap [half_slices $half] slow] + [gap [half_slices $half] fast]) / 2.0}
}

proc delay_loads {net iterms name} {
    set delayed [clock_net $name]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $delayed
    }
    lassign [[[lindex $iterms 0] getInst] getLocation] x y
    place_buffer $::clock_delay_buffer ${name}_buf [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $net $delayed
}

proc report_gaps {} {
    set text "clock tree: slices' registers from the top's"
    foreach half {west east} {
        append text [format " %s %+.1f ps slow, %+.1f fast;" $half [gap [half_slices $half] slow] [gap [half_slices $half] fast]]
    }
    puts $text
}

set ::clock_tree_built 1
set register_heads [lsearch -all -inline -not -exact [loads $tap_net] [dict get $half_heads west]]
set register_heads [lsearch -all -inline -not -exact $register_heads [dict get $half_heads east]]
set delay_count 0
set late [tcl::mathfunc::max [corner_gap west] [corner_gap east]]
set first_late $late
while {$late > $clock_balance_tolerance && $late * $first_late > 0 && $delay_count < $clock_balance_rounds} {
    report_gaps
    delay_loads [[lindex $register_heads 0] getNet] $register_heads clk_register_delay$delay_count
    incr delay_count
    routed_estimate
    set late [tcl::mathfunc::max [corner_gap west] [corner_gap east]]
}
foreach half {west east} {
    set head [dict get $half_heads $half]
    set early [corner_gap $half]
    set first_early $early
    while {$early < -$clock_balance_tolerance && $early * $first_early > 0 && $delay_count < $clock_balance_rounds} {
        report_gaps
        delay_loads [$head getNet] [list $head] clk_${half}_delay$delay_count
        incr delay_count
        routed_estimate
        set early [corner_gap $half]
    }
}
report_gaps
puts "clock tree: $delay_count delay buffers"

# budgets again, now from the tree's mean arrival, then setup and hold at both corners
set ::clock_tree_built 1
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
