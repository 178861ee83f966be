source flow/scripts/open.tcl

open_stage $::env(FINAL_STAGE)
read_stage_parasitics $::env(FINAL_STAGE)

set out $::env(HANDOFF_DIR)
set mode $::env(SIGNOFF_MODE)

# The port budgets name a register near the tree's mean arrival as their reference, so the
# constraints are written from the routed layout, where that register is known.
write_sdc -no_timestamp $out/${level}_$mode.sdc

if {$mode eq "func"} {
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/$level.v
}
