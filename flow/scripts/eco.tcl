set stage_corners {slow fast}
source flow/scripts/open.tcl
open_stage route
read_stage_parasitics route
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_routing_layers

file mkdir $build/reports
set report [open $build/reports/eco.rpt w]
proc note {line} {
    puts $line
    puts $::report $line
}

# worst slack of one corner, in ps
proc worst_slack {delay corner} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return "none"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc timing_figures {label} {
    foreach corner $::corners {
        note [format "%-7s %-5s setup %8s ps  hold %8s ps" $label $corner \
            [worst_slack max $corner] [worst_slack min $corner]]
    }
    note [format "%-7s setup ends failing %d, hold ends failing %d" $label \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
    note [format "%-7s slew %d, capacitance %d, fanout %d pins over their limits" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
}

timing_figures before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_limits_before.rpt

# cells and connections before the edits of a pass
remove_fillers
set block [ord::get_db_block]

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

proc snapshot {} {
    set ::cells_before [dict create]
    foreach inst [$::block getInsts] {
        dict set ::cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set ::pins_before [dict create]
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            dict set ::pins_before [$net getName] [net_pins $net]
        }
    }
}
snapshot

# Repairs on the extracted wires: limits first, then setup at the slow corner and hold at the
# fast. A repair runs only where its margin is missed, because hold repair also pads ends that
# meet it narrowly, which costs setup and reroutes nets for nothing.
proc misses {delay corner margin} {
    set slack [worst_slack $delay $corner]
    return [expr {$slack ne "none" && $slack < $margin}]
}

# nets with a pin over its slew, capacitance or fanout limit
proc nets_over_limits {} {
    set nets [dict create]
    set pins 0
    foreach check {max_slew max_capacitance max_fanout} {
        with_output_to_variable text {
            report_check_types -$check -violators
        }
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line - name]} {
                continue
            }
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
            if {$net eq ""} {
                set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
            }
            if {$net eq ""} {
                error "no net found for $name over its limit"
            }
            dict set nets [get_full_name $net] 1
            incr pins
        }
    }
    set counted [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
    if {$pins != $counted} {
        error "read $pins pins over their limits from the reports, the timer counts $counted"
    }
    return [dict keys $nets]
}

# A level that repairs no design of its own still mends the nets over their limits: every other
# net is held untouched while repair_design runs.
proc repair_limits {} {
    set nets [nets_over_limits]
    note "nets over their limits [llength $nets]"
    if {[llength $nets] == 0} {
        return
    }
    set held [get_nets *]
    set_dont_touch $held
    unset_dont_touch [get_nets $nets]
    repair_design
    unset_dont_touch $held
}

global_route -start_incremental
if {"design" in $eco_repairs} {
    repair_design -slew_margin $eco_slew_margin
} elseif {"limits" in $eco_repairs} {
    repair_limits
}
if {"setup" in $eco_repairs && [misses max slow $eco_setup_margin]} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
}
if {"hold" in $eco_repairs && [misses min fast $eco_hold_margin]} {
    repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap
}

restore_port_buffers eco

# Hold repair can give up on a few ends (RSZ-0064). Each such end that has setup slack to
# spare gets one delay cell in front of its pin. Ends timed from an input port get one below
# the level's port margin as well, and a small buffer where setup has room for that only.
if {![info exists eco_port_hold_margin]} {
    set eco_port_hold_margin 0
}
proc hold_ends {} {
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count 200 -slack_max 0]
    if {$::eco_port_hold_margin > 0} {
        lappend ends {*}[find_timing_paths -from [all_inputs] -path_delay min -corner fast \
            -group_path_count 100000 -slack_max $::eco_port_hold_margin]
    }
    return $ends
}

proc patch_hold {ends label} {
    set patches 0
    set patched [dict create]
    foreach path $ends {
        set pin [get_full_name [get_property $path endpoint]]
        if {[string first / $pin] < 0 || [dict exists $patched $pin]} {
            continue
        }
        dict set patched $pin 1
        set setup_paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
        set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e9}]
        if {$setup >= $::eco_patch_setup_slack} {
            set cell $::eco_hold_cell
        } elseif {[info exists ::eco_small_hold_cell] && $setup >= $::eco_small_patch_setup_slack} {
            set cell $::eco_small_hold_cell
        } else {
            continue
        }
        incr ::hold_patches
        incr patches
        insert_buffer -buffer_cell $cell -load_pins $pin \
            -buffer_name eco_hold_$::hold_patches -net_name eco_hold_$::hold_patches
    }
    note "$label: hold patches $patches"
    return $patches
}

set hold_patches 0
patch_hold [hold_ends] repairs

# Only new and changed cells are legalized, and nets whose pins changed or moved lose their
# wires and are routed again.
proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# The router can stop on a pin of a net that was not edited when it finds no access to it
# (DRT-1231). The wires of the nets it names are taken up as well and the route runs once more.
proc route_details {} {
    detailed_route -output_drc $::build/reports/eco_drc.rpt \
        -bottom_routing_layer $::bottom_routing_layer -top_routing_layer $::top_routing_layer
}

proc reroute_edits {label} {
    set block $::block
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells_before $name]
            && [dict get $::cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set inserted 0
    set resized 0
    set moved 0
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $::cells_before $name]} {
            incr inserted
        } elseif {[lindex [dict get $::cells_before $name] 0] ne $master} {
            incr resized
        } elseif {[lindex [dict get $::cells_before $name] 1] ne [$inst getLocation]} {
            incr moved
        } else {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    set removed 0
    set remaining [dict create]
    foreach inst [$block getInsts] {
        dict set remaining [$inst getName] 1
    }
    foreach name [dict keys $::cells_before] {
        if {![dict exists $remaining $name]} {
            incr removed
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && ![dict exists $touched $name]
            && (![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net])} {
            dict set touched $name $net
        }
    }
    note "$label: cells inserted $inserted, resized $resized, moved $moved, removed $removed"
    note "$label: nets rerouted [dict size $touched]"

    destroy_wires [dict values $touched]
    global_route -end_incremental -congestion_report_file $::build/reports/eco_congestion.rpt

    if {[catch route_details message]} {
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        set blocked {}
        foreach {- name} [regexp -all -inline {net ([^ ,]+)} $message] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                lappend blocked $net
            }
        }
        if {[llength $blocked] == 0} {
            error $message
        }
        note "$label: router found no pin access on [llength $blocked] nets, their wires taken up"
        destroy_wires $blocked
        global_route -start_incremental
        global_route -end_incremental
        route_details
    }
}

reroute_edits repairs

# A repair can leave a net over its limit once the edited nets are routed again (a driver that
# repair_design resized before the route, timed on the wires it had). Where the level repairs its
# design, such nets get a second repair on their extracted wires and are routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_stage_parasitics eco
set over_limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
note "after the route: $over_limits pins over their limits"
set repair_limits [expr {$over_limits > 0 && ("design" in $eco_repairs || "limits" in $eco_repairs)}]
set late_hold_ends {}
if {$eco_port_hold_margin > 0} {
    set late_hold_ends [hold_ends]
    note "after the route: [llength $late_hold_ends] hold ends below their margin"
}
if {$repair_limits || [llength $late_hold_ends] > 0} {
    snapshot
    global_route -start_incremental
    if {$repair_limits && "design" in $eco_repairs} {
        repair_design
    } elseif {$repair_limits} {
        repair_limits
    }
    if {[llength $late_hold_ends] > 0} {
        patch_hold [hold_ends] "after the route"
    }
    reroute_edits limits
}

filler_placement $fill_cells
global_connect
check_placement

set antennas [check_antennas]
if {$antennas > 0} {
    error "$antennas antenna violations after the ECO route"
}
set router_violations 0
if {[file exists $build/reports/eco_drc.rpt]} {
    set drc [open $build/reports/eco_drc.rpt]
    set router_violations [regexp -all -line {^violation type} [read $drc]]
    close $drc
}
note "router violations $router_violations"

save_stage eco
write_def $build/final.def
write_verilog $build/final.v

# parasitics of the patched layout, for its own report, the views and flat timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_stage_parasitics eco
timing_figures after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_limits_after.rpt
close $report
