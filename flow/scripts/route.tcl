set stage_corners {slow fast}
source flow/scripts/open.tcl
open_stage clock_tree
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_routing_layers

file mkdir $build/reports
global_route -congestion_report_file $build/reports/route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup

# Global routes price the top's gated clock branches about 100 ps later than extraction does,
# where placement estimates come within a few ps of it, so the top repairs hold on placement
# estimates. On global routes it padded fabric inputs that already met hold.
if {$hold_parasitics eq "placement"} {
    estimate_parasitics -placement
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# antennas, kept 20% under the technology's ratios
repair_antennas -ratio_margin 20

proc route_details {} {
    detailed_route -output_drc $::build/reports/route_drc.rpt \
        -bottom_routing_layer $::bottom_routing_layer -top_routing_layer $::top_routing_layer
}
route_details

# knots
# The router can end with a few violations where many nets meet, at the top where the hub's
# response muxes sit under the clock spine at the strip's centre. The nets that a violation names
# lose their wires and are routed again around the finished wires of every other net, and cells at
# a violation on the lower layers first move a few sites off the supply vias that hem in their pins.
proc router_markers {} {
    set handle [open $::build/reports/route_drc.rpt]
    set text [read $handle]
    close $handle
    set markers {}
    foreach {- names x0 y0 x1 y1 layer} [regexp -all -inline \
            {srcs:([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $text] {
        set nets [lmap {- name} [regexp -all -inline {net:(\S+)} $names] {set name}]
        lappend markers [list $nets [list $x0 $y0 $x1 $y1] $layer]
    }
    if {[llength $markers] != [regexp -all -line {^violation type} $text]} {
        error "route: [llength $markers] of [regexp -all -line {^violation type} $text] violations read"
    }
    return $markers
}

# clock buffers keep their places, since the tree was balanced on them
proc clock_driver {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

set knot_layers_low {M1 M2 M3 M4}
set knot_cell_window 0.5
set knot_padding 2
set knot_rounds 8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for {set round 1} {$round <= $knot_rounds} {incr round} {
    set markers [router_markers]
    if {[llength $markers] == 0} {
        break
    }
    set nets [dict create]
    set cells [dict create]
    foreach marker $markers {
        lassign $marker names box layer
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets $name $net
            }
        }
        lassign $box x0 y0 x1 y1
        if {$layer in $knot_layers_low} {
            set w [expr {$knot_cell_window * $dbu}]
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {[$inst isFixed] || [$master isBlock] || [$master getType] ne "CORE"
                    || [clock_driver $inst]} {
                    continue
                }
                if {[overlaps [$inst getBBox] [expr {$x0 * $dbu - $w}] [expr {$y0 * $dbu - $w}] \
                        [expr {$x1 * $dbu + $w}] [expr {$y1 * $dbu + $w}]]} {
                    dict set cells [$inst getName] $inst
                }
            }
        }
    }
    global_route -start_incremental
    if {[dict size $cells] > 0} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $cells [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        set_placement_padding -instances [dict values $cells] -left $knot_padding -right $knot_padding
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        set_placement_padding -instances [dict values $cells] -left 0 -right 0
        foreach inst [dict values $cells] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    puts "route: round $round on [llength $markers] violations, [dict size $cells] cells moved, [dict size $nets] nets routed again"
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    route_details
}

filler_placement $fill_cells
global_connect
check_placement

set antennas [check_antennas]
if {$antennas > 0} {
    error "$antennas antenna violations after detailed routing"
}

save_stage route

# parasitics for the ECO stage
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
