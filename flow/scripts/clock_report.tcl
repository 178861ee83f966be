set corner $::env(CLOCK_CORNER)
if {$corner ni {slow typical fast}} {
    error "clock report: no corner $corner, name slow, typical or fast"
}
set stage eco
if {[info exists ::env(CLOCK_STAGE)]} {
    set stage $::env(CLOCK_STAGE)
}
set stage_corners [list $corner]
source flow/scripts/open.tcl
if {![file exists $build/$stage.odb]} {
    error "clock report: $build/$stage.odb is missing"
}
open_stage $stage
read_stage_parasitics $stage

# arrival of the rising clock at a pin, midway between early and late, as sign-off takes it
proc arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock report: no rising clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc summary {times} {
    set count [llength $times]
    if {$count == 0} {
        return {}
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    set spread [expr {max($high - $mean, $mean - $low)}]
    return [dict create count $count min $low mean $mean max $high skew [expr {$high - $low}] spread $spread]
}

# sinks by kind: registers, macros and hardened blocks
set db_block [ord::get_db_block]
if {![info exists slice_master]} {
    set slice_master ""
}
set registers {}
set macros {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set master [[$db_block findInst [get_full_name $cell]] getMaster]
    if {[$master getName] eq $slice_master} {
        continue
    }
    if {[$master isBlock]} {
        lappend macros [arrival $pin]
        continue
    }
    lappend registers [arrival $pin]
}
set block_pins {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        dict set block_pins [$inst getName] [arrival [get_pins [$inst getName]/clk]]
    }
}
if {![llength $registers]} {
    error "clock report: no register is clocked by clk"
}

# each hardened block's registers, from that block's own report at this corner
set figures [dict create registers [summary $registers]]
if {[llength $macros]} {
    dict set figures macros [summary $macros]
}
if {[dict size $block_pins]} {
    set inner_report [file join [file dirname $build] $slice_master reports clock_$corner.rpt]
    if {![file exists $inner_report]} {
        error "clock report: $inner_report is missing, report the $slice_master level first"
    }
    set handle [open $inner_report]
    set inner {}
    foreach line [split [read $handle] \n] {
        if {[lindex $line 0] eq "registers"} {
            set inner [lrange $line 1 end]
        }
    }
    close $handle
    if {![dict exists $inner mean]} {
        error "clock report: $inner_report has no register line"
    }
    dict set figures block_pins [summary [dict values $block_pins]]
    set block_registers {}
    dict for {name time} $block_pins {
        lappend block_registers [expr {$time + [dict get $inner min]}] [expr {$time + [dict get $inner max]}]
    }
    set block_mean [expr {[dict get $figures block_pins mean] + [dict get $inner mean]}]
    dict set figures block_registers [dict replace [summary $block_registers] mean $block_mean count [dict get $inner count]]
    dict set figures insertion_inside [dict create count [dict get $inner count] min [dict get $inner min] \
        mean [dict get $inner mean] max [dict get $inner max] skew [dict get $inner skew] \
        spread [expr {max([dict get $inner max] - [dict get $inner mean], [dict get $inner mean] - [dict get $inner min])}]]
}

# report, one line a group
file mkdir $build/reports
set report [open $build/reports/clock_$corner.rpt w]
puts $report "# $level $stage $corner: arrival of clk in ps, midway between early and late"
# Sign-off's port-register window takes only the registers on port paths, so its spread is
# smaller than that of every register here.
puts $report "# registers: every rising-edge register of the level, whether or not on a port path"
dict for {group values} $figures {
    set line [list $group]
    foreach key {count min mean max skew spread} {
        set value [dict get $values $key]
        lappend line $key [expr {$key eq "count" ? $value : [format %.1f $value]}]
    }
    puts $report $line
}
dict for {name time} $block_pins {
    puts $report [list pin $name [format %.1f $time]]
}

# limits
source flow/settings/clock_report.tcl
set limits [dict get $clock_limits $level]
set misses {}
set register_spread [dict get $figures registers spread]
if {$register_spread > [dict get $limits spread]} {
    lappend misses "a register [format %.1f $register_spread] ps from the mean, over [dict get $limits spread] ps"
}
set register_mean [dict get $figures registers mean]
if {$corner eq "slow" && $register_mean > [dict get $limits insertion]} {
    lappend misses "mean insertion [format %.1f $register_mean] ps over [dict get $limits insertion] ps"
}
if {[dict exists $figures block_registers]} {
    set balance [expr {[dict get $figures block_registers mean] - $register_mean}]
    puts $report [list balance [format %.1f $balance]]
    if {abs($balance) > [dict get $limits balance]} {
        lappend misses "blocks' registers [format %+.1f $balance] ps from the top's, over [dict get $limits balance] ps"
    }
}
foreach miss $misses {
    puts $report "missed: $miss"
}
close $report
puts [exec cat $build/reports/clock_$corner.rpt]
if {[llength $misses]} {
    error "clock report: [join $misses {; }]"
}
