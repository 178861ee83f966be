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
set macros [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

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

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports dram* -filter "direction == output"]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# fabric ports: the mesh stop abuts
set fabric_budget [expr {$mode eq "shift" ? 0.4 * $period : 250.0}]
set fabric_inputs [get_ports fab* -filter "direction == input"]
set fabric_outputs [get_ports fab* -filter "direction == output"]
set_input_delay {*}$outside -max $fabric_budget $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max $fabric_budget $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# DRAM controller ports, across the PHY row
set dram_budget [expr {$mode eq "shift" ? 0.4 * $period : 320.0}]
set dram_inputs [get_ports dram* -filter "direction == input"]
set dram_outputs [get_ports dram* -filter "direction == output"]
set_input_delay {*}$outside -max $dram_budget $dram_inputs
set_input_delay {*}$outside -min 0 $dram_inputs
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
# The same holds for a slice's scan inputs, which reach only its scan flops' SI pins, and which
# the top sees as pins of the slice's timing view.
if {$mode in {func mbist}} {
    set_false_path -to [get_pins -quiet u_slice*/scan_in*]
}
# The flow's own mode leaves the scan enable free so that shift paths get hold repair. The test
# ports then keep the ten-nanosecond window of the shift clock, and repair spends nothing on them.
if {$mode eq "flow"} {
    set_multicycle_path -setup 14 -from $test_inputs
    set_multicycle_path -hold 13 -from $test_inputs
    set_multicycle_path -setup 14 -to $test_outputs
    set_multicycle_path -hold 13 -to $test_outputs
}

# reset
# rst_n asserts asynchronously and reaches only the two-stage synchronizer. Its release
# must still land within one period of the synchronizer's clock, and hold is not checked.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
