set stage $::env(CHECK_STAGE)
source flow/scripts/open.tcl
open_stage $stage
read_stage_parasitics $stage
set failures {}

# constraints: every endpoint timed, every clock defined, no loop
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
# The timer's own notes can land in the captured text, since timing the check may estimate
# the wires of nets that the routed parasitics leave out. Only the check's findings count.
set findings [lsearch -all -inline -not -regexp [split $setup_report \n] {^\[INFO |^\s*$}]
if {[llength $findings]} {
    puts [join $findings \n]
    lappend failures "timing constraints"
}

# placement: legal cells and macros
if {[catch {check_placement -verbose} message]} {
    puts $message
    lappend failures "placement"
}

# supplies: every grid connected
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts $message
        lappend failures "supply $net"
    }
}

set summary [open $build/reports/check_$stage.rpt w]
puts $summary "stage $stage"
puts $summary "wns [format %.3f [sta::worst_slack_cmd max]]"
puts $summary "failures [llength $failures]"
foreach failure $failures {
    puts $summary "failed $failure"
}
close $summary

if {[llength $failures]} {
    error "check of $stage failed: [join $failures {, }]"
}
