include tools/tools.mk

SLICE_BUILD := build/slicectl/smoke
VERILATOR ?= verilator

SLICE_RTL := \
  rtl/msc_pkg.sv \
  rtl/msc_clock_gate.sv \
  rtl/msc_march_collar.sv \
  rtl/msc_rf_64x64.sv \
  rtl/msc_rbuf.sv \
  rtl/msc_wbuf.sv \
  $(sort $(wildcard rtl/msc_bdi_*.sv rtl/msc_fpc_*.sv)) \
  rtl/msc_compressor.sv \
  rtl/msc_decompressor.sv \
  rtl/msc_tag_check.sv \
  rtl/msc_packer.sv \
  rtl/msc_slice_arb.sv \
  rtl/msc_slice_rsp.sv \
  rtl/msc_slice_sweep.sv \
  rtl/msc_dram_cmd.sv \
  rtl/msc_dram_rd.sv \
  rtl/msc_dram_wr.sv \
  rtl/msc_crq.sv \
  rtl/msc_slice.sv

SLICE_MODELS := \
  tb/sram_fault_pkg.sv \
  tb/models/fakeregfile_64x64.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv

SLICE_SOURCES := $(SLICE_MODELS) $(SLICE_RTL) tests/slice/slice_dram.sv tests/slice/slice_tb.sv

# the same test at W = 64, built with a copy of the package that differs in W alone
SLICE_NARROW := $(SLICE_BUILD)/wide
SLICE_NARROW_SOURCES := $(SLICE_MODELS) $(SLICE_NARROW)/msc_pkg.sv $(filter-out rtl/msc_pkg.sv,$(SLICE_RTL)) \
  tests/slice/slice_dram.sv tests/slice/slice_tb.sv

# lint of the slice alone. Waived: PINCONNECTEMPTY, because unused outputs of the codec units stay
# open; UNUSEDPARAM, for package constants that other levels use; and in lint.vlt the macro and clock
# gate models, scan_in (it reaches the flops only when the flow stitches the chains), the packer's
# second victim raw bit (always 0) and the line number bits that the tag check does not compare.
.PHONY: lint-slice
lint-slice:
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY --top-module msc_slice \
	  tests/slice/lint.vlt $(SLICE_MODELS) $(SLICE_RTL)

$(SLICE_BUILD)/obj/Vslice_tb: $(SLICE_SOURCES) tests/slice/slice.mk
	mkdir -p $(SLICE_BUILD)
	$(VERILATOR) --binary --timing -j 2 --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
	  --top-module slice_tb -Mdir $(SLICE_BUILD)/obj $(SLICE_SOURCES) > $(SLICE_BUILD)/build.log 2>&1 \
	  || (tail -30 $(SLICE_BUILD)/build.log; false)

$(SLICE_NARROW)/msc_pkg.sv: rtl/msc_pkg.sv
	mkdir -p $(@D)
	sed 's/localparam int W *= *[0-9]*;/localparam int W = 64;/' $< > $@
	grep -q 'localparam int W = 64;' $@

$(SLICE_NARROW)/obj/Vslice_tb: $(SLICE_NARROW_SOURCES) tests/slice/slice.mk
	$(VERILATOR) --binary --timing -j 2 --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
	  --top-module slice_tb -Mdir $(SLICE_NARROW)/obj $(SLICE_NARROW_SOURCES) > $(SLICE_NARROW)/build.log 2>&1 \
	  || (tail -30 $(SLICE_NARROW)/build.log; false)

$(SLICE_BUILD)/files.f: $(SLICE_SOURCES) tests/slice/slice.mk
	mkdir -p $(@D)
	printf '%s\n' --timescale 1ns/1ps $(SLICE_SOURCES) > $@

# the directed run and two random runs must pass at both widths, and each with every expected line
# inverted must fail; the directed run and one random run also pass in four states
SLICE_RUNS := directed random_1 random_2 mbist reset

.PHONY: test-slice
test-slice: $(SLICE_BUILD)/obj/Vslice_tb $(SLICE_NARROW)/obj/Vslice_tb $(SLICE_BUILD)/files.f
	@status=0; \
	for width in 64 32; do \
	  folder=$(SLICE_BUILD); \
	  [ $$width = 64 ] && folder=$(SLICE_NARROW); \
	  for run in $(SLICE_RUNS); do \
	    case $$run in \
	      random_*) plusargs="+random +verilator+seed+$${run#random_}" ;; \
	      mbist) plusargs="+mbist" ;; \
	      reset) plusargs="+reset +verilator+seed+3" ;; \
	      *) plusargs="" ;; \
	    esac; \
	    $$folder/obj/Vslice_tb $$plusargs > $$folder/$$run.log 2>&1; \
	    grep -E '^(FIGURE|FAIL|random:)' $$folder/$$run.log; \
	    verdict=$$(grep -E '^SLICE (PASS|FAIL)' $$folder/$$run.log | tail -1); \
	    echo "W = $$width, $$run: $${verdict:-no verdict}"; \
	    case "$$verdict" in "SLICE PASS") ;; *) status=1 ;; esac; \
	    $$folder/obj/Vslice_tb $$plusargs +break_expect > $$folder/$$run.break_expect.log 2>&1; \
	    if grep -q '^SLICE FAIL' $$folder/$$run.break_expect.log; then \
	      echo "W = $$width, $$run with a wrong expectation: failed as it must"; \
	    else \
	      echo "W = $$width, $$run with a wrong expectation: passed"; status=1; \
	    fi; \
	  done; \
	done; \
	for run in directed random_1; do \
	  case $$run in \
	    random_*) plusargs="+random" ;; \
	    *) plusargs="" ;; \
	  esac; \
	  $(call simulate,$(SLICE_BUILD)/files.f,slice_tb,--seed 1 $$plusargs,$(SLICE_BUILD)/$$run.four_state.log); \
	  verdict=$$(grep -E '^SLICE (PASS|FAIL)' $(SLICE_BUILD)/$$run.four_state.log | tail -1); \
	  echo "four states, $$run: $${verdict:-no verdict}"; \
	  case "$$verdict" in "SLICE PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status
