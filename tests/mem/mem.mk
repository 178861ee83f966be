include tools/tools.mk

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

.DEFAULT_GOAL := test-mem

$(MEM_BUILD)/obj/Vmem_tb: $(MEM_SOURCES) tests/mem/mem.mk
	mkdir -p $(MEM_BUILD)
	$(VERILATOR) --binary --timing -j 2 --timescale 1ns/1ps -Wall -Wno-fatal --top-module mem_tb \
	  -Mdir $(MEM_BUILD)/obj $(MEM_SOURCES) > $(MEM_BUILD)/build.log 2>&1 || (tail -30 $(MEM_BUILD)/build.log; false)

$(MEM_BUILD)/files.f: $(MEM_SOURCES) tests/mem/mem.mk
	mkdir -p $(MEM_BUILD)
	printf '%s\n' --timescale 1ns/1ps $(MEM_SOURCES) > $@

# every run passes in two states and in four, and the run with a broken expectation fails in both
.PHONY: test-mem
test-mem: $(MEM_BUILD)/obj/Vmem_tb $(MEM_BUILD)/files.f
	@status=0; \
	for test in $(MEM_TESTS) break_expect; do \
	  plusargs="+test=$$test"; \
	  [ $$test = break_expect ] && plusargs="+test=buffers +break_expect"; \
	  $(MEM_BUILD)/obj/Vmem_tb $$plusargs > $(MEM_BUILD)/$$test.log 2>&1; \
	  $(call simulate,$(MEM_BUILD)/files.f,mem_tb,$$plusargs,$(MEM_BUILD)/$$test.four_state.log); \
	  grep '^FIGURE' $(MEM_BUILD)/$$test.log; \
	  for log in $(MEM_BUILD)/$$test.log $(MEM_BUILD)/$$test.four_state.log; do \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    wanted="BENCH PASS"; \
	    [ $$test = break_expect ] && wanted="BENCH FAIL"; \
	    if [ "$$verdict" = "$$wanted" ]; then \
	      echo "$$test: $$verdict as expected ($$log)"; \
	    else \
	      echo "$$test: $${verdict:-no verdict}, expected $$wanted ($$log)"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
