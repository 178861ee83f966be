set build $::env(BUILD_DIR)
set stage $::env(NETLIST_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]

# taps, fillers, decaps and diodes have no function and no timing view
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# The equivalence check compares the functional netlist only, so the stitched scan outputs
# become internal nets in a second copy. The database is not saved afterwards.
foreach port [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_NO_SCAN)
