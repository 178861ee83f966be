GATE ?= $(BUILD)/gate
GATE_THREADS ?= 3
CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell

# routed netlists and layouts, as the ECO stage leaves them
SLICE_NETLIST = $(BUILD)/msc_slice/final.v
TOP_NETLIST = $(BUILD)/phoebe_msc/final.v
SLICE_DEF = $(BUILD)/msc_slice/final.def
TOP_DEF = $(BUILD)/phoebe_msc/final.def
# the slice view is read, never built here, because its rule would rerun the flow in BUILD
SLICE_LEF = $(BUILD)/msc_slice/views/msc_slice.lef

SRAM_MODELS := tb/models/fakeregfile_64x64.sv tb/models/fakeram_256x128.sv
BENCH_FILES := rtl/msc_pkg.sv tb/sram_fault_pkg.sv tb/msc_tb_pkg.sv tb/msc_tb_board.sv tb/dram_model.sv tb/msc_tb.sv
SCAN_FILES := tests/gate/scan_shift.sv

$(GATE)/cells.v: tests/gate/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) tests/gate/cell_models.py --cells $(CELL_MODELS) --out $@

# scan shift: $(1) run name, $(2) level, $(3) netlists, $(4) bench top
define scan_shift
	@mkdir -p $(GATE)
	$(PYTHON) tests/gate/scan_chains.py trace --level $(2) --netlist $(3) \
		--out $(GATE)/scan_$(1).json --pattern $(GATE)/scan_$(1)_pattern.txt > $(GATE)/scan_$(1).log
	@printf '%s\n' $(abspath tb/sram_fault_pkg.sv $(GATE)/cells.v $(SRAM_MODELS) $(3) $(SCAN_FILES) \
		tests/gate/$(4).sv) > $(GATE)/scan_$(1).f
	@cycles=$$(wc -l < $(GATE)/scan_$(1)_pattern.txt); \
	$(call simulate_netlist,$(GATE)/scan_$(1).f,$(4),+pattern=$(abspath $(GATE))/scan_$(1)_pattern.txt \
		+result=$(abspath $(GATE))/scan_$(1)_result.txt +cycles=$$cycles,$(GATE)/scan_$(1)_sim.log,$(GATE_THREADS)) \
	|| { tail -20 $(GATE)/scan_$(1)_sim.log; exit 1; }
	$(PYTHON) tests/gate/scan_chains.py check --trace $(GATE)/scan_$(1).json \
		--pattern $(GATE)/scan_$(1)_pattern.txt --result $(GATE)/scan_$(1)_result.txt \
		--report $(GATE)/scan_$(1)_chains.txt >> $(GATE)/scan_$(1).log; \
	status=$$?; cat $(GATE)/scan_$(1).log; exit $$status
endef

gate-scan-msc_slice: $(GATE)/cells.v $(SLICE_NETLIST)
	$(call scan_shift,msc_slice,msc_slice,$(SLICE_NETLIST),scan_slice_tb)

gate-scan-phoebe_msc: $(GATE)/cells.v $(SLICE_NETLIST) $(TOP_NETLIST)
	$(call scan_shift,phoebe_msc,phoebe_msc,$(TOP_NETLIST) $(SLICE_NETLIST),scan_top_tb)

gate-scan: gate-scan-msc_slice gate-scan-phoebe_msc

# One scan input pin in the middle of a slice chain is left open. Both the trace and the shift
# simulation must then fail.
SCAN_CUT ?= 5000
$(GATE)/fault/scan_cut.v: $(SLICE_NETLIST) tests/gate/gate.mk
	@mkdir -p $(@D)
	awk '/\.SI\(/ && ++count == $(SCAN_CUT) { sub(/\.SI\([^)]*\)/, ".SI()") } 1' $< > $@
	! cmp -s $< $@

gate-scan-fault: $(GATE)/cells.v $(GATE)/fault/scan_cut.v gate-scan-msc_slice
	@if $(MAKE) -s --no-print-directory gate-scan-cut > /dev/null 2>&1; then \
		echo "scan shift passed a netlist with an open scan input"; exit 1; fi
	@grep -E 'scan (trace|shift) msc_slice: chain|SCAN FAIL' $(GATE)/scan_cut.log | head -8
	@grep -q 'SCAN FAIL' $(GATE)/scan_cut.log
	@echo "slice shift result against a trace that makes chain 0 one flop longer"
	@$(PYTHON) -c 'import json, sys; trace = json.load(open(sys.argv[1])); trace["chains"][0]["length"] += 1; \
		json.dump(trace, open(sys.argv[2], "w"))' $(GATE)/scan_msc_slice.json $(GATE)/fault/scan_long.json
	@! $(PYTHON) tests/gate/scan_chains.py check --trace $(GATE)/fault/scan_long.json \
		--pattern $(GATE)/scan_msc_slice_pattern.txt --result $(GATE)/scan_msc_slice_result.txt \
		--report $(GATE)/fault/scan_long_chains.txt

gate-scan-cut: $(GATE)/cells.v $(GATE)/fault/scan_cut.v
	$(call scan_shift,cut,msc_slice,$(GATE)/fault/scan_cut.v,scan_slice_tb)

# the top-level bench's MBIST run: $(1) run name, $(2) design files
define mbist_run
	@mkdir -p $(GATE)
	@printf '%s\n' $(abspath $(BENCH_FILES) $(2)) > $(GATE)/$(1).f
	@echo "bench run mbist ($(1))"
	@start=$$(date +%s); \
	$(call simulate_netlist,$(GATE)/$(1).f,msc_tb,+test=mbist +seed=1,$(GATE)/$(1).log,$(GATE_THREADS)); \
	status=$$?; echo "exit $$status after $$(( $$(date +%s) - start )) s" >> $(GATE)/$(1).log; \
	grep -E '^(FIGURE|BENCH|bench: mbist ran|ERROR)|^exit' $(GATE)/$(1).log | head -20
endef

# the RTL runs first with the same command and seed, for the cycle count to compare
RTL_FILES = $(filter-out rtl/msc_pkg.sv,$(SOURCES_phoebe_msc)) $(SRAM_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv
netlist_files = $(GATE)/cells.v $(SRAM_MODELS) $(1) $(2)

gate-mbist: $(GATE)/cells.v $(SLICE_NETLIST) $(TOP_NETLIST)
	$(call mbist_run,mbist_rtl,$(RTL_FILES))
	$(call mbist_run,mbist,$(call netlist_files,$(SLICE_NETLIST),$(TOP_NETLIST)))
	@grep -q '^exit 0 ' $(GATE)/mbist.log && grep -q '^BENCH PASS' $(GATE)/mbist.log \
		&& grep -q '^FIGURE mbist_cycles' $(GATE)/mbist.log

# Bit 0 of the write data of predictor bank 1 is tied low in a copy of the top netlist. Function
# only loses predictions, but March C- must then fail that macro, so the run must fail.
$(GATE)/fault/mbist_stuck.v: $(TOP_NETLIST) tests/gate/gate.mk
	@mkdir -p $(@D)
	awk '/u_predictor\.u_bank1\.u_sram\.u_macro  \(/ { inside = 1 } \
		inside && /\.wd_in\(/ { data = 1 } \
		inside && data && /}\),/ { sub(/[^ ]+}\),/, "1\047b0}),"); inside = 0; data = 0 } 1' $< > $@
	! cmp -s $< $@

gate-mbist-fault: $(GATE)/cells.v $(GATE)/fault/mbist_stuck.v $(SLICE_NETLIST)
	$(call mbist_run,mbist_fault,$(call netlist_files,$(SLICE_NETLIST),$(GATE)/fault/mbist_stuck.v))
	@grep -q '^BENCH FAIL' $(GATE)/mbist_fault.log || { echo "the bench passed a predictor macro with a stuck bit"; exit 1; }

# the four-state reset check of the RTL, run on the routed netlists with the same bench and script
FOURSTATE_FILES := rtl/msc_pkg.sv tb/sram_fault_pkg.sv tests/fourstate/fourstate_tb.sv

# $(1) run name, $(2) top netlist; the shell status is the check's
fourstate_run = mkdir -p $(GATE) && \
	printf '%s\n' $(abspath $(FOURSTATE_FILES) $(call netlist_files,$(SLICE_NETLIST),$(2))) > $(GATE)/$(1).f && \
	{ $(call simulate_netlist,$(GATE)/$(1).f,fourstate_tb,,$(GATE)/$(1).log,$(GATE_THREADS)); \
	$(PYTHON) scripts/check_fourstate.py $(GATE)/$(1).log --status $$? > $(GATE)/$(1)_check.log; }

test-fourstate-gate: $(GATE)/cells.v $(SLICE_NETLIST) $(TOP_NETLIST)
	@$(call fourstate_run,fourstate,$(TOP_NETLIST)) || { cat $(GATE)/fourstate_check.log; exit 1; }
	@cat $(GATE)/fourstate_check.log

# The register behind fab1_req_ready takes its own output through an added inverter in a copy of
# the top netlist, so no reset reaches it and it keeps its power-up value. The check must then fail
# on that output.
$(GATE)/fault/fourstate_hold.v: $(TOP_NETLIST) tests/gate/gate.mk
	@mkdir -p $(@D)
	awk '/^ [A-Za-z0-9_]+ \\u_ingress1\.ready_q\$$_DFF_P_ / { inside = 1; found++ } \
		inside && match($$0, /\.QN\([^)]*\)/) { output = substr($$0, RSTART + 4, RLENGTH - 5) } \
		inside { sub(/\.D\([^)]*\)/, ".D(fourstate_hold)") } \
		{ print } \
		inside && /\);$$/ { print " INVx1_ASAP7_75t_L fourstate_hold_inverter (.A(" output "),"; \
			print "    .Y(fourstate_hold));"; inside = 0 } \
		END { exit found != 1 || output == "" }' $< > $@
	grep -q 'D(fourstate_hold)' $@

test-fourstate-gate-bad: $(GATE)/cells.v $(GATE)/fault/fourstate_hold.v $(SLICE_NETLIST)
	@if $(call fourstate_run,fourstate_hold,$(GATE)/fault/fourstate_hold.v); then \
		cat $(GATE)/fourstate_hold_check.log; echo "four-state: the netlist with a held ready register passed"; exit 1; fi
	@cat $(GATE)/fourstate_hold_check.log
	@grep -q '^four-state: fab1_req_ready unknown' $(GATE)/fourstate_hold_check.log

# Vt mix and utilization
VT_LEFS = $(CELL_LEFS) $(MACRO_LEFS) $(SLICE_LEF)

# $(1) run name, $(2) slice layout
define vt_share
	@mkdir -p $(GATE)
	@$(PYTHON) tests/gate/vt_share.py --slice-def $(2) --top-def $(TOP_DEF) --lef $(VT_LEFS) > $(GATE)/$(1).log; \
	status=$$?; cat $(GATE)/$(1).log; exit $$status
endef

gate-vt: $(SLICE_DEF) $(TOP_DEF)
	$(call vt_share,vt,$(SLICE_DEF))

# Every second LVT cell of the slice becomes its SLVT twin, which puts the slice near 55% SLVT.
$(GATE)/fault/slice_slvt.def: $(SLICE_DEF) tests/gate/gate.mk
	@mkdir -p $(@D)
	awk '$$1 == "-" && $$3 ~ /_ASAP7_75t_L$$/ && $$3 !~ /^(FILLER|DECAP|TAPCELL)/ && ++count % 2 { sub(/_ASAP7_75t_L$$/, "_ASAP7_75t_SL", $$3) } 1' $< > $@

gate-vt-fault: $(GATE)/fault/slice_slvt.def $(TOP_DEF)
	@if $(MAKE) -s --no-print-directory gate-vt-slvt > /dev/null 2>&1; then \
		echo "the Vt check passed a slice with too many SLVT cells"; exit 1; fi
	@cat $(GATE)/vt_slvt.log

gate-vt-slvt: $(GATE)/fault/slice_slvt.def $(TOP_DEF)
	$(call vt_share,vt_slvt,$(GATE)/fault/slice_slvt.def)

gate: gate-scan gate-mbist test-fourstate-gate gate-vt
gate-faults: gate-scan-fault gate-mbist-fault test-fourstate-gate-bad gate-vt-fault

.PHONY: gate gate-faults gate-scan gate-scan-msc_slice gate-scan-phoebe_msc gate-scan-fault gate-scan-cut \
	gate-mbist gate-mbist-fault test-fourstate-gate test-fourstate-gate-bad gate-vt gate-vt-fault gate-vt-slvt
