`verilator_config
lint_off -file "*tb/models/*"
lint_off -file "*tb/sram_fault_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/msc_slice.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/msc_slice.sv" -match "*pk_victim_raw*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/msc_tag_check.sv" -match "*in_lnum*"
