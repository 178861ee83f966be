source flow/scripts/open.tcl
open_stage global_place
set block [ord::get_db_block]

# scan flops in placement order
# The core is cut into two horizontal bands a chain, walked west to east and back again, so
# that each chain covers one round trip and starts and ends at the west edge. The walk is then
# cut into chains of equal length.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set count [llength $flops]
if {$count < $scan_chains} {
    error "scan stitch: $count scan flops for $scan_chains chains"
}
set core [$block getCoreArea]
set band_height [expr {max(1, ([$core yMax] - [$core yMin]) / (2 * $scan_chains))}]
set walk {}
foreach flop $flops {
    lassign $flop inst x y
    set band [expr {($y - [$core yMin]) / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend walk [list $band $key [$inst getName] $inst]
}
set walk [lsort -integer -index 1 $walk]
set walk [lsort -integer -index 0 $walk]

# chains
proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

# The RTL ties each scan output low, through a tie cell and often a buffer. That constant cone
# is removed back to the first cell that drives anything else, so the port keeps one driver.
proc drop_constant {net} {
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
            error "scan stitch: [$inst getName] drives [$net getName], which is not a tied scan output"
        }
        set inputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend inputs [$term getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            set loads 0
            foreach term [$input getITerms] {
                if {[$term isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0 && [llength [$input getBTerms]] == 0} {
                drop_constant $input
            }
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net ne "NULL"} {
        $port disconnect
        drop_constant $net
    }
    return $port
}

set base [expr {$count / $scan_chains}]
set extra [expr {$count % $scan_chains}]
set next 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $extra)}]
    set members [lrange $walk $next [expr {$next + $length - 1}]]
    incr next $length

    set port [expr {$scan_first_port + $chain}]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$port\]"]
        $scan_in connect $in_net
    }
    foreach member $members {
        set inst [lindex $member 3]
        [$inst findITerm SI] connect $in_net
        set in_net [output_net $inst]
    }
    set scan_out [port_net "scan_out\[$port\]"]
    $scan_out connect $in_net
}
puts "scan stitch: $count flops in $scan_chains chains of $base to [expr {$base + ($extra > 0)}]"

save_stage scan_stitch
