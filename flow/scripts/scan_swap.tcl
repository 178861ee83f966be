source flow/scripts/open.tcl
open_stage floorplan
set db [ord::get_db]
set block [ord::get_db_block]

# plain flops become scan flops of the same size and flavour
# SDFH has QN only, like DFFHQN, so the function is unchanged and every chain stage inverts.
# The reset synchronizer's flops have an asynchronous reset, have no scan twin and stay off the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size flavour]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin for [$inst getName] ($name)"
    }
    set inst_name [$inst getName]
    set pins {}
    foreach pin {D CLK QN} {
        dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $pins {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"

save_stage scan_swap
