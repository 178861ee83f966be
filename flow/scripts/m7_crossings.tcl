set stage $::env(FINAL_STAGE)
source flow/scripts/open.tcl
read_db $build/$stage.odb

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set micron [$block getDbUnitsPerMicron]

# the slices' outlines
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        dict set slices [$inst getName] [[$inst getBBox] getBox]
    }
}
if {[dict size $slices] == 0} {
    error "M7 crossings: no instance of $slice_master in $level"
}
set slices_south [expr {[tcl::mathfunc::min {*}[lmap box [dict values $slices] {$box yMin}]] / double($micron)}]

proc overlap {rect box} {
    set width [expr {min([$rect xMax], [$box xMax]) - max([$rect xMin], [$box xMin])}]
    set height [expr {min([$rect yMax], [$box yMax]) - max([$rect yMin], [$box yMin])}]
    if {$width <= 0 || $height <= 0} {
        return 0
    }
    return [expr {max($width, $height)}]
}

# an instance pin with its master and the centre of its shapes in um
proc endpoint {iterm} {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
    if {$y < $::slices_south} {
        incr ::south_endpoints
    }
    return [format "%s/%s (%s at %.1f %.1f)" [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] $x $y]
}

# M7 wire length of each net over each slice
set found {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set bounds [$wire getBBox]
    set near 0
    dict for {name box} $slices {
        if {[overlap $bounds $box] > 0} {
            set near 1
        }
    }
    if {!$near} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set lengths {}
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
            continue
        }
        set rect [$shape getBox]
        dict for {name box} $slices {
            set length [overlap $rect $box]
            if {$length > 0} {
                dict incr lengths $name $length
            }
        }
    }
    if {[dict size $lengths] > 0} {
        dict set found [$net getName] $lengths
    }
}

set reports $build/reports
file mkdir $reports
set report [open $reports/m7_crossings.rpt w]
set south_endpoints 0
set south_nets 0
dict for {name lengths} $found {
    set before $south_endpoints
    set net [$block findNet $name]
    set over [lmap {slice length} $lengths {format "%s %.1f um" $slice [expr {$length / $micron}]}]
    puts $report ""
    puts $report "$name: M7 over [join $over {, }]"
    foreach bterm [$net getBTerms] {
        puts $report "  port [$bterm getName] ([$bterm getIoType])"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            puts $report "  driver [endpoint $iterm]"
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            puts $report "  load [endpoint $iterm]"
        }
    }
    if {$south_endpoints > $before} {
        incr south_nets
    }
}
set summary "[dict size $found] nets with M7 wires over a slice, $south_nets of them with $south_endpoints\
    cell pins south of the slices (y < [format %.2f $slices_south] um)"
puts $report "\n$summary"
close $report
puts "$summary, listed in $reports/m7_crossings.rpt"
