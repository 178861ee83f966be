set stage $::env(VIEW_STAGE)
source flow/scripts/open.tcl
open_stage $stage
read_stage_parasitics $stage

# one corner a session, so that each view keeps its own clock-to-output
set corner [lindex $corners 0]
file mkdir $build/views
write_timing_model -corner $corner -library_name ${level}_$corner $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
