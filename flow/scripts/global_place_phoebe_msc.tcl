source flow/scripts/open.tcl
open_stage scan_swap
set block [ord::get_db_block]

# port buffers
# They go in before placement, so that the placer places the fabric ports' buffers with their
# logic and no later blockage can leave a port without one.
buffer_ports

# band under the slices
# The rows between the core's south edge and the slices hold only the DRAM ports' buffers and
# the hold cells of their stubs. Each buffer is fixed under its pin, where it was put, and the
# band is blocked, so that the placer keeps the top's own cells in the strip instead of spilling
# them under the slices. Detailed placement lifts the blockage and legalizes the buffers.
set core [$block getCoreArea]
set band_top [tcl::mathfunc::min {*}[lmap name $slice_instances {[[$block findInst $name] getBBox] yMin}]]
set band_cells {}
foreach term [$block getBTerms] {
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    if {[$box yMax] > [$core yMin] || [$term getNet] eq "NULL"} continue
    foreach iterm [[$term getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[lindex [$inst getLocation] 1] >= $band_top} {
            error "global place: port buffer [$inst getName] of [$term getName] is not in the band"
        }
        $inst setPlacementStatus FIRM
        lappend band_cells $inst
    }
}
set buffer_count [llength $band_cells]

# gates of the DRAM handshakes
# The top counts each slice's DRAM reads from its command handshake. A gate whose inputs are all
# nets of the band stands there beside the cell that leads to it, so that one read strobe a slice
# crosses the slice to the counter in place of the three handshake signals.
set queue $band_cells
while {[llength $queue]} {
    set queue [lassign $queue cell]
    foreach pin [$cell getITerms] {
        if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "SIGNAL"} continue
        foreach load [[$pin getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set gate [$load getInst]
            if {[$gate getPlacementStatus] ne "NONE" || [[$gate getMaster] isBlock]} continue
            set inputs 0
            set outside 0
            foreach input [$gate getITerms] {
                if {![$input isInputSignal]} continue
                incr inputs
                set fed 0
                if {[$input getNet] ne "NULL"} {
                    foreach other [[$input getNet] getITerms] {
                        if {[[$other getInst] getPlacementStatus] eq "FIRM"} {
                            set fed 1
                        }
                    }
                }
                if {!$fed} {
                    incr outside
                }
            }
            if {$inputs == 0 || $outside > 0} continue
            $gate setLocation {*}[$cell getLocation]
            $gate setPlacementStatus FIRM
            lappend band_cells $gate
            lappend queue $gate
        }
    }
}
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $band_top
puts "global place: $buffer_count DRAM port buffers and [expr {[llength $band_cells] - $buffer_count}] gates fixed in the band"

set_routing_layers -signal $bottom_routing_layer-$top_routing_layer
set routability [expr {$place_routability ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $place_density -random_seed $place_seed

save_stage global_place
