source flow/scripts/open.tcl

# The final stage may come after the tree under any name, so the constraints are read
# here with the tree's port budgets rather than through open_stage.
read_db $build/$::env(FINAL_STAGE).odb
set ::clock_tree_built 1
read_constraints
read_spef $build/final.spef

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
