rtl/msc_pkg.sv
tb/sram_fault_pkg.sv
tb/msc_tb_pkg.sv
tb/msc_tb_board.sv
tb/dram_model.sv
tb/msc_tb.sv
-y rtl
-y tb/models
+libext+.sv
