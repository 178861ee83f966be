MEM_BUILD := build/mem
MEM_TESTS := buffers march pacing fault abort gate sync
VERILATOR ?= verilator

MEM_SOURCES := \
  rtl/msc_pkg.sv \
  tb/sram_fault_pkg.sv \
  tb/models/fakeregfile_64x64.sv \
  tb/models/fakeram_256x128.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv \
  rtl/msc_march_collar.sv \
  rtl/msc_rf_64x64.sv \
  rtl/msc_sram_256x128.sv \
  rtl/msc_rbuf.sv \
  rtl/msc_wbuf.sv \
  rtl/msc_clock_gate.sv \
  rtl/msc_reset_sync.sv \
  tests/mem/mem_tb.sv

$(MEM_BUILD)/obj/Vmem_tb: $(MEM_SOURCES) tests/mem/mem.mk
	mkdir -p $(MEM_BUILD)
	$(VERILATOR) --binary --timing -j 2 --timescale 1ns/1ps -Wall -Wno-fatal --top-module mem_tb \
	  -Mdir $(MEM_BUILD)/obj $(MEM_SOURCES) > $(MEM_BUILD)/build.log 2>&1 || (tail -30 $(MEM_BUILD)/build.log; false)

# every run must end in BENCH PASS, and the run with a broken expectation must end in BENCH FAIL
.PHONY: test-mem
test-mem: $(MEM_BUILD)/obj/Vmem_tb
	@status=0; \
	for test in $(MEM_TESTS); do \
	  $(MEM_BUILD)/obj/Vmem_tb +test=$$test > $(MEM_BUILD)/$$test.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(MEM_BUILD)/$$test.log | tail -1); \
	  grep '^FIGURE' $(MEM_BUILD)/$$test.log; \
	  echo "$$test: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	$(MEM_BUILD)/obj/Vmem_tb +test=buffers +break_expect > $(MEM_BUILD)/break_expect.log 2>&1; \
	if grep -q '^BENCH FAIL' $(MEM_BUILD)/break_expect.log; then \
	  echo "break_expect: failed as it must"; \
	else \
	  echo "break_expect: passed a wrong expectation"; status=1; \
	fi; \
	exit $$status
