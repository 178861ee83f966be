set stage $::env(TIMING_STAGE)
if {$stage in {clock_tree route eco}} {
    set stage_corners {slow fast}
}
source flow/scripts/open.tcl
open_stage $stage
read_stage_parasitics $stage

set reports $build/reports/$stage
file mkdir $reports
report_wns > $reports/timing_summary.rpt
report_tns >> $reports/timing_summary.rpt
report_worst_slack -min >> $reports/timing_summary.rpt
report_tns -min >> $reports/timing_summary.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/timing_endpoints.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/timing_paths.rpt
report_design_area >> $reports/timing_summary.rpt

# one line a failing path: slack, start, end
set pairs [open $reports/timing_pairs.rpt w]
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -slack_max 0 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $pairs [format "%8.1f  %s  ->  %s" [get_property $path slack] $start $end]
}
close $pairs
