source flow/scripts/route.tcl

# routed clock balance
# The tree stage balances the slices against the top's registers on estimates, which read the
# slices' wide wires and the top's tree late by different amounts, and the hold repair before
# detailed routing pads the slices' inputs for a slice clock that comes later than routed. Here
# the balance is measured on the extracted wires, the root gets whole delay cells where that
# brings the slices closer, and hold buffers that the slices' inputs no longer need are taken out.
set block [ord::get_db_block]
read_stage_parasitics route
set_propagated_clock [all_clocks]

set inside {}
foreach corner $corners {
    set report [file join [file dirname $build] $slice_master reports clock_$corner.rpt]
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[lindex $line 0] eq "registers"} {
            dict set inside $corner [dict get [lrange $line 1 end] mean]
        }
    }
    close $handle
}

proc arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "routed balance: no rising clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# top's registers and slices' registers, mean arrival at each corner
proc balance_figures {} {
    set figures {}
    foreach corner $::corners {
        set top [mean_clock_arrival clk $corner]
        set pins [lmap name $::slice_instances {arrival [get_pins $name/clk] $corner}]
        set slices [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + [dict get $::inside $corner]}]
        dict set figures $corner [list $top $slices [expr {$slices - $top}]]
        puts [format "routed balance: %s top %.1f slices %.1f balance %+.1f" $corner $top $slices [expr {$slices - $top}]]
    }
    return $figures
}

# ECO route of the nets whose pins changed
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}

proc snapshot {} {
    set pins {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            dict set pins [$net getName] [net_pins $net]
        }
    }
    return $pins
}

proc reroute {before new_cells} {
    remove_fillers
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -start_incremental
    set touched {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
            lappend touched $net
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    foreach name $new_cells {
        foreach iterm [[$::block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
                lappend touched $net
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
            }
        }
    }
    puts "routed balance: [llength $touched] nets rerouted"
    global_route -end_incremental
    detailed_route -output_drc $::build/reports/route_balance_drc.rpt \
        -bottom_routing_layer $::bottom_routing_layer -top_routing_layer $::top_routing_layer
    filler_placement $::fill_cells
    global_connect
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/route.spef
    read_stage_parasitics route
}

set figures [balance_figures]

# root delay
# A delay cell at the root moves every register of the top by its own delay at each corner,
# measured on the cell already there. The count is the one that leaves the slices closest to
# the top's registers at the worse corner, within the top's insertion budget.
set chain [lsort -dictionary [lmap inst [$block getInsts] {
    if {![string match clk_delay_top_*_buf [$inst getName]]} continue
    $inst getName
}]]
set step {}
foreach corner $corners {
    set in [arrival [get_pins [lindex $chain 0]/A] $corner]
    set out [arrival [get_pins [lindex $chain 0]/Y] $corner]
    dict set step $corner [expr {$out - $in}]
}
set best 0
set best_miss [tcl::mathfunc::max {*}[lmap corner $corners {expr {abs([lindex [dict get $figures $corner] 2])}}]]
for {set count 1} {$count <= 2} {incr count} {
    set top_slow [expr {[lindex [dict get $figures slow] 0] + $count * [dict get $step slow]}]
    if {$top_slow > $clock_top_limit} {
        break
    }
    set miss [tcl::mathfunc::max {*}[lmap corner $corners {
        expr {abs([lindex [dict get $figures $corner] 2] - $count * [dict get $step $corner])}
    }]]
    if {$miss < $best_miss} {
        set best $count
        set best_miss $miss
    }
}
puts [format "routed balance: %d delay cells at the root, %.1f / %.1f ps each, worse corner %.1f ps" \
    $best [dict get $step slow] [dict get $step fast] $best_miss]

if {$best > 0} {
    set before [snapshot]
    set head [[$block findInst clk_top_buf] findITerm A]
    set net [$head getNet]
    # the tree stage leaves its own cells and nets untouchable
    unset_dont_touch [get_nets [$net getName]]
    unset_dont_touch [get_cells clk_top_buf]
    set first_net [$net getName]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set new_cells {}
    set index [llength $chain]
    for {set count 0} {$count < $best} {incr count} {
        set delayed [odb::dbNet_create $block clk_delay_top_$index]
        $delayed setSigType CLOCK
        $head disconnect
        $head connect $delayed
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] clk_delay_top_${index}_buf]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $delayed
        lappend new_cells [$inst getName]
        set net $delayed
        incr index
    }
    reroute $before $new_cells
    set_dont_touch [get_cells [concat clk_top_buf $new_cells]]
    set_dont_touch [get_nets [concat $first_net [lmap name $new_cells {string range $name 0 end-4}]]]
    set figures [balance_figures]
}

# hold buffers at the slices' inputs
# The buffers in front of a slice's input pin that misses setup are walked from the pin back to
# the first gate or port. A hold buffer among them is taken out where the worst hold path through
# it at the fast corner keeps the margin of the extracted wires without it and without those
# already taken out behind it. Port buffers stay.
proc path_points {path} {
    set times {}
    foreach point [get_property $path points] {
        dict set times [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    return $times
}

proc hold_slack_through {pin} {
    set paths [find_timing_paths -path_delay min -scenes fast -through $pin -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    get_property [lindex $paths 0] slack
}

set removals {}
foreach name $slice_instances {
    foreach pin [get_pins $name/* -filter "direction == input"] {
        if {[get_full_name $pin] eq "$name/clk"} {
            continue
        }
        set setup [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1]
        if {![llength $setup] || [get_property [lindex $setup 0] slack] >= $eco_setup_margin} {
            continue
        }
        set hold [find_timing_paths -path_delay min -scenes fast -to $pin -group_path_count 1]
        if {![llength $hold]} {
            continue
        }
        set times [path_points [lindex $hold 0]]
        set taken 0.0
        set net [get_nets -of_objects $pin]
        while {1} {
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $drivers] != 1} {
                break
            }
            set cell [get_cells -of_objects $drivers]
            set cell_name [get_full_name $cell]
            set master [get_property $cell ref_name]
            if {!([string match BUF* $master] || [string match HB* $master])
                || ![dict exists $times $cell_name/Y] || ![dict exists $times $cell_name/A]} {
                break
            }
            set delay [expr {[dict get $times $cell_name/Y] - [dict get $times $cell_name/A]}]
            if {[string match hold* $cell_name] && $cell_name ni $removals} {
                set slack [hold_slack_through [get_pins $cell_name/Y]]
                if {$slack ne "" && $slack - $taken - $delay >= $eco_hold_margin} {
                    set taken [expr {$taken + $delay}]
                    lappend removals $cell_name
                }
            }
            set net [get_nets -of_objects [get_pins $cell_name/A]]
        }
    }
}
puts "routed balance: [llength $removals] hold buffers taken out"
if {[llength $removals]} {
    set before [snapshot]
    remove_buffers [get_cells $removals]
    reroute $before {}
}

report_clock_skew
save_stage route
