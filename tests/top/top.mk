TOP_BUILD := build/top/smoke
VERILATOR ?= verilator

ifndef SIM_TOOL
include tools/tools.mk
endif

TOP_SOURCES := \
  rtl/msc_pkg.sv \
  tb/sram_fault_pkg.sv \
  tb/models/fakeregfile_64x64.sv \
  tb/models/fakeram_256x128.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv \
  rtl/msc_clock_gate.sv \
  rtl/msc_reset_sync.sv \
  rtl/msc_march_collar.sv \
  rtl/msc_rf_64x64.sv \
  rtl/msc_sram_256x128.sv \
  rtl/msc_top_arbiter.sv \
  rtl/msc_xbar_buffer.sv \
  rtl/msc_xbar_hub.sv \
  rtl/msc_ingress.sv \
  rtl/msc_egress.sv \
  rtl/msc_predictor_bank.sv \
  rtl/msc_predictor.sv \
  rtl/msc_cfg.sv \
  rtl/msc_bist_seq.sv \
  rtl/phoebe_msc.sv \
  tests/top/msc_slice_model.sv \
  tests/top/top_tb.sv

$(TOP_BUILD)/obj/Vtop_tb: $(TOP_SOURCES) tests/top/top.mk
	mkdir -p $(TOP_BUILD)
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module top_tb \
	  -Mdir $(TOP_BUILD)/obj $(TOP_SOURCES) > $(TOP_BUILD)/build.log 2>&1 || (tail -30 $(TOP_BUILD)/build.log; false)

# the run must pass, and the runs with a tightened latency limit or a slice model that keeps too
# little room must fail
.PHONY: test-top
test-top: $(TOP_BUILD)/obj/Vtop_tb
	@status=0; \
	$(TOP_BUILD)/obj/Vtop_tb > $(TOP_BUILD)/smoke.log 2>&1; \
	grep -E '^(FIGURE|ERROR)' $(TOP_BUILD)/smoke.log | sort | uniq -c; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(TOP_BUILD)/smoke.log | tail -1); \
	echo "smoke: $${verdict:-no verdict}"; \
	case "$$verdict" in "BENCH PASS"*) ;; *) status=1 ;; esac; \
	$(TOP_BUILD)/obj/Vtop_tb +break_expect > $(TOP_BUILD)/break_expect.log 2>&1; \
	if grep -q '^BENCH FAIL' $(TOP_BUILD)/break_expect.log; then \
	  echo "break_expect: failed as it must"; \
	else \
	  echo "break_expect: passed a wrong expectation"; status=1; \
	fi; \
	$(TOP_BUILD)/obj/Vtop_tb +break_credit > $(TOP_BUILD)/break_credit.log 2>&1; \
	if grep -q '^BENCH FAIL' $(TOP_BUILD)/break_credit.log; then \
	  echo "break_credit: failed as it must"; \
	else \
	  echo "break_credit: passed a slice model with too little room"; status=1; \
	fi; \
	exit $$status

# the same run in four states, where an unknown ready or valid at a fabric port after reset fails
.PHONY: test-top-four-state
test-top-four-state: $(TOP_SOURCES) tests/top/top.mk
	@mkdir -p $(TOP_BUILD)
	@printf '%s\n' $(abspath $(TOP_SOURCES)) > $(TOP_BUILD)/four_state.f
	@$(call simulate,$(TOP_BUILD)/four_state.f,top_tb,--seed 1,$(TOP_BUILD)/four_state.log) || true
	@verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(TOP_BUILD)/four_state.log | tail -1); \
	grep -E '^ERROR' $(TOP_BUILD)/four_state.log | head -5; \
	echo "four-state: $${verdict:-no verdict}"; \
	case "$$verdict" in "BENCH PASS"*) ;; *) exit 1 ;; esac
