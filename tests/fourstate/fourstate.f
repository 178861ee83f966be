rtl/msc_pkg.sv
tb/sram_fault_pkg.sv
tests/fourstate/fourstate_tb.sv
-y rtl
-y tb/models
+libext+.sv
