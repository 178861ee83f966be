set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set corner_libs [string toupper $corner]_LIBS

# cells, macros and both levels' routed netlists, the slices inside the top
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env($corner_libs) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $build/msc_slice/final.v
read_verilog $build/phoebe_msc/final.v
link_design -hier phoebe_msc

# the top's constraints after the tree, and each level's extracted wires
set ::clock_tree_built 1
read_sdc flow/sdc/phoebe_msc.sdc
read_spef $build/phoebe_msc/final.spef
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $slice $build/msc_slice/final.spef
}

set reports $build/flat/$::env(SIGNOFF_MODE)_$corner
file mkdir $reports
report_wns > $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_worst_slack -min >> $reports/summary.rpt
report_tns -min >> $reports/summary.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap} -digits 1 > $reports/hold.rpt

# setup counts at the slow corner and hold at the fast
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$corner eq "slow" && $setup < 0} {
    error "flat timing: setup slack [format %.1f $setup] ps in $::env(SIGNOFF_MODE) at the slow corner"
}
if {$corner eq "fast" && $hold < 0} {
    error "flat timing: hold slack [format %.1f $hold] ps in $::env(SIGNOFF_MODE) at the fast corner"
}
