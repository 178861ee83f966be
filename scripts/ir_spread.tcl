foreach lef $::env(IR_LEFS) {
    read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet and cut resistances, which the kit's LEF does not state
foreach {layer ohms} $::env(IR_OHMS) {
    [$tech findLayer $layer] setResistance $ohms
}

foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage $::env(IR_VOLTS)
    }
    if {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
}

# instance powers, in watts
set names [dict create]
foreach inst [$block getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] $inst
}
set powers [open $::env(IR_POWERS)]
set unknown 0
while {[gets $powers line] >= 0} {
    lassign [split $line \t] name watts
    if {[dict exists $names $name]} {
        psm::set_inst_power [dict get $names $name] [sta::cmd_scene] $watts
    } else {
        incr unknown
    }
}
close $powers
if {$unknown > 0} {
    error "$unknown instances of the power list are not in the layout"
}

# The net's own pins become wires, and only the feed points stay pins.
set net [$block findNet $::env(IR_NET)]
set wire [odb::dbSWire_create $net ROUTED]
foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set term [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $term]
set dbu [$block getDbUnitsPerMicron]
set feeds 0
foreach point $::env(IR_SOURCES) {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set under {}
    foreach strap [$net getSWires] {
        foreach box [$strap getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set under $box
                break
            }
        }
        if {$under ne ""} break
    }
    if {$under eq ""} {
        error "feed point $point lies on no wire of [$net getName]"
    }
    # a square as wide as the strap, centred on the point
    set side [expr {min([$under xMax] - [$under xMin], [$under yMax] - [$under yMin])}]
    set left [expr {min(max($x - $side / 2, [$under xMin]), [$under xMax] - $side)}]
    set bottom [expr {min(max($y - $side / 2, [$under yMin]), [$under yMax] - $side)}]
    odb::dbBox_create $pin [$tech findLayer $layer] $left $bottom [expr {$left + $side}] [expr {$bottom + $side}]
    incr feeds
}
$pin setPlacementStatus FIRM
puts "feed points of [$net getName]: $feeds"

analyze_power_grid -net [$net getName] -voltage_file $::env(IR_VOLTAGES)
