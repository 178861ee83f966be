source flow/scripts/open.tcl
open_stage scan_stitch
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer

# slew, load and fanout, which also gives scan_en its buffer tree
estimate_parasitics -placement
repair_design
detailed_placement

# setup before the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement

# band open again
# The DRAM port buffers now take legal sites beside their pins, and the strip's cells, legal
# already, stay. The tree's hold repair then puts the stubs' delay cells beside the buffers.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
check_placement

report_design_area
save_stage detail_place
