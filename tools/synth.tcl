set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
set_thread_count $::env(SYNTH_THREADS)

# libraries at the slow corner; macros last, since the first file sets the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# cells the flow cannot use
# DFFHQx4 and the falling-edge flops have no scan twin, scan flops and clock gates
# come from the flow and the wrappers, and RVT is read only for the port driver
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFLQN* SDF* ICG* DHL* DLL*
    *_ASAP7_75t_R
}

# registers stay as written, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackboxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$blackboxes {*}$::env(SYNTH_FILES)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, as sign-off counts them, so
# the ports here must not gain or lose the depth of the tree that synthesis foresees.
set_clock_latency 0 [all_clocks]

synthesize -stages $::env(SYNTH_STAGES)

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_memories > $reports/synth_memories.txt
write_netlist $out
