source flow/scripts/open.tcl
open_stage detail_place
estimate_parasitics -placement

file mkdir $build/reports
report_wns > $build/reports/timing_summary.rpt
report_tns >> $build/reports/timing_summary.rpt
report_worst_slack -min >> $build/reports/timing_summary.rpt
report_checks -path_delay max -group_path_count 200 -format end > $build/reports/timing_endpoints.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/reports/timing_paths.rpt
report_design_area >> $build/reports/timing_summary.rpt

# one line a failing path: slack, start, end
set pairs [open $build/reports/timing_pairs.rpt w]
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -slack_max 0 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $pairs [format "%8.1f  %s  ->  %s" [get_property $path slack] $start $end]
}
close $pairs
