source flow/scripts/open.tcl
open_stage scan_swap

set_routing_layers -signal $bottom_routing_layer-$top_routing_layer
set routability [expr {$place_routability ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $place_density -random_seed $place_seed

# crossbar registers
# Timing-driven placement leaves some bits of the crossbar's buses up to 100 um away from the rest
# of their bus, with the wire to the far end left to chains of slew repair buffers. Every data
# register of the ingress, the hubs, the egress and the predictor's update queue, found by query,
# has its middle place worked out: halfway along the strip between the mean place of the registers,
# slice pins and ports that feed it and that of those it feeds. A register more than 40 um from
# there is moved to it, and held while the logic is placed again around it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc object_point {object} {
    set term [$::block findBTerm [get_full_name $object]]
    if {$term ne "NULL"} {
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set term [sta::sta_to_db_pin $object]
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
        # the slices stand in R0, so a pin is the shape's centre shifted by the origin
        lassign [$inst getLocation] origin_x origin_y
        set box [lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0]
        return [list [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}] [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]]
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {objects} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach object $objects {
        lassign [object_point $object] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set register_passes 2
set register_fanin_limit 8
set register_least_move 40.0
set crossbar_registers {}
foreach cell [get_cells -hierarchical -filter "is_sequential == true"] {
    set name [get_full_name $cell]
    if {[regexp {^(u_ingress\d|u_hub_\w+|u_egress\d)\.} $name] || [string match u_predictor.update_* $name]} {
        lappend crossbar_registers $cell
    }
}
puts "crossbar registers: [llength $crossbar_registers]"

# sources and loads, found once
set register_ends {}
foreach cell $crossbar_registers {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == false"]
    set data_inputs {}
    foreach pin $inputs {
        if {[string match */D [get_full_name $pin]]} {
            lappend data_inputs $pin
        }
    }
    set loads [get_fanout -from $outputs -endpoints_only]
    set sources {}
    set from_blocks 0
    foreach pin [get_fanin -to $data_inputs -startpoints_only] {
        if {[$::block findBTerm [get_full_name $pin]] eq "NULL" && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            set from_blocks 1
        } else {
            lappend sources $pin
        }
    }
    # a slice launches at its clock pin, so its output pins on the way stand for it
    if {$from_blocks} {
        foreach pin [get_fanin -to $data_inputs] {
            if {[$::block findBTerm [get_full_name $pin]] ne "NULL"} continue
            set term [sta::sta_to_db_pin $pin]
            if {[[[$term getInst] getMaster] isBlock] && [$term getIoType] eq "OUTPUT"} {
                lappend sources $pin
            }
        }
    }
    dict set register_ends [get_full_name $cell] [list $sources $loads]
}

# Only the stragglers move, and only along the strip, where the long wires run. The middle places
# of a bus's bits lie close together, so moving every bit there would stack the bus on one row and
# overflow the global route (about 125,000 tracks in a trial). Registers fed by more than a few
# sources (FIFO heads, the egress registers) are left to the placer, since the mean of their
# control inputs says nothing of where their data runs.
set placed_before {}
foreach name [dict keys $register_ends] {
    dict set placed_before $name [[$block findInst $name] getLocation]
}
set moved {}
for {set pass 0} {$pass < $register_passes} {incr pass} {
    set targets {}
    dict for {name ends} $register_ends {
        lassign $ends sources loads
        set from [mean_point $sources]
        set to [mean_point $loads]
        if {$from eq {} || $to eq {} || [llength $sources] > $register_fanin_limit} continue
        set box [[$block findInst $name] getBBox]
        set x [expr {round(([lindex $from 0] + [lindex $to 0]) / 2 - ([$box xMax] - [$box xMin]) / 2)}]
        lassign [dict get $placed_before $name] origin_x origin_y
        if {abs($x - $origin_x) > $register_least_move * $dbu} {
            dict set targets $name [list $x $origin_y]
        } else {
            dict set targets $name [list $origin_x $origin_y]
        }
    }
    set moved {}
    dict for {name target} $targets {
        [$block findInst $name] setLocation {*}$target
        if {$target ne [dict get $placed_before $name]} {
            lappend moved $name
        }
    }
}

set distance 0.0
foreach name $moved {
    set inst [$block findInst $name]
    $inst setPlacementStatus LOCKED
    set distance [expr {$distance + abs([lindex [$inst getLocation] 0] - [lindex [dict get $placed_before $name] 0]) / double($dbu)}]
}
puts "crossbar registers: [llength $moved] of [dict size $register_ends] moved, [format %.1f [expr {$distance / max(1, [llength $moved])}]] um on average"

global_placement -incremental -timing_driven {*}$routability -density $place_density -random_seed $place_seed
foreach name $moved {
    [$block findInst $name] setPlacementStatus PLACED
}

save_stage global_place
