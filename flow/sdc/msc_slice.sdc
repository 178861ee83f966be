set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clock
set period [expr {$mode eq "shift" ? 10000.0 : 709.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates: the macros have a typical view only
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# modes
# shift holds the scan enable and the test mode high, so that chains shift and clock gates stay open
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}
# functional and BIST modes capture through D
if {$mode in {func mbist}} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
# BIST mode sets every collar select register, so the macros see only the collar's side
# of their input muxes. The registers store the select and their QN pin gives its complement.
if {$mode eq "mbist"} {
    set collar_selects [get_cells -hierarchical *bist_sel_q*]
    set_case_analysis 0 [get_pins -of_objects $collar_selects -filter "direction == output"]
}

# port drivers and loads; views are written without drivers, which would count in every arc
set drivers 1
if {[info exists ::env(FLOW_VIEWS)] && $::env(FLOW_VIEWS)} {
    set drivers 0
}
set inputs [all_inputs]
if {$drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# crossbar, configuration and BIST ports
# The top takes 60% of the period on each of these paths and the slice 40%, so 425 ps
# lie outside the slice at every input and output. Each port is registered at the pin.
set top_share [expr {0.6 * $period}]
set crossbar_ports {rst_n slice_id[*] cfg_* sweep_* slice_idle stray_beat xreq_* xrsp_* pupd_* bist_*}
set crossbar_inputs [get_ports $crossbar_ports -filter "direction == input"]
set crossbar_outputs [get_ports $crossbar_ports -filter "direction == output"]
set_input_delay {*}$outside -max $top_share $crossbar_inputs
set_input_delay {*}$outside -min 0 $crossbar_inputs
set_output_delay {*}$outside -max $top_share $crossbar_outputs
set_output_delay {*}$outside -min 0 $crossbar_outputs

# DRAM controller ports
# The chip gives 320 ps outside the top's pins. The top's stub adds 40 ps: the BUFx4 port
# buffer at the slow corner (about 25 ps into a 10 fF pin load), the outside driver's edge
# into it (about 10 ps) and under 10 um of M5 from the slice's south edge to the die edge (1 ps).
set dram_budget [expr {$mode eq "shift" ? 0.4 * $period : 360.0}]
set dram_inputs [get_ports dram_* -filter "direction == input"]
set dram_outputs [get_ports dram_* -filter "direction == output"]
set_input_delay {*}$outside -max $dram_budget $dram_inputs

# The read beats are held 50 ps early. The top's clock report keeps the slices' registers within
# 30 ps of the top's. The readies keep 0, because they drive the command and write logic, whose
# setup has no room for the pad.
set dram_read_inputs [get_ports dram_rd_*]
set dram_ready_inputs [get_ports {dram_cmd_ready dram_wr_ready}]
set dram_input_early -50.0
set_input_delay {*}$outside -min $dram_input_early $dram_read_inputs
set_input_delay {*}$outside -min 0 $dram_ready_inputs
set_output_delay {*}$outside -max $dram_budget $dram_outputs
set_output_delay {*}$outside -min 0 $dram_outputs

# test ports, 40% of the period outside in every mode
set test_share [expr {0.4 * $period}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports {scan_out*}]
set_input_delay {*}$outside -max $test_share $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_share $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
# With scan_en held low the scan flops ignore SI, but their library checks SI without a
# condition. The scan data is therefore not timed in the functional and BIST modes, where
# no chain shifts, and the shift mode times the same pins at their own clock. The equivalence
# check proves the routed netlist with scan_en at 0 equal to the RTL, which has no scan path, so
# no SI value reaches a register or an output in these modes. scan_out carries chain data only
# while the chains shift, and the tester reads it only then.
if {$mode in {func mbist}} {
    set_false_path -to [get_pins -hierarchical */SI]
    set_false_path -to $test_outputs
}
# The flow's own mode leaves the scan enable free so that shift paths get hold repair. The test
# ports then keep the ten-nanosecond window of the shift clock, and repair spends nothing on them.
if {$mode eq "flow"} {
    set_multicycle_path -setup 14 -from $test_inputs
    set_multicycle_path -hold 13 -from $test_inputs
    set_multicycle_path -setup 14 -to $test_outputs
    set_multicycle_path -hold 13 -to $test_outputs
}
