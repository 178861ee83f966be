EQUIV ?= $(BUILD)/equiv

# the flow's last netlist
EQUIV_STAGE ?= eco
EQUIV_WALL ?= 1200
EQUIV_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
empty :=
comma := ,
equiv_lib_list = $(subst $(empty) $(empty),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))

# job file: $(1) level, $(2) netlist under in/
define equiv_job
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['$(2)', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(equiv_lib_list)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: 'report.json'"; }
endef

netlist_env = BUILD_DIR=$(BUILD)/$(1) NETLIST_STAGE=$(EQUIV_STAGE) \
	NETLIST=$(EQUIV)/$(1)/$(EQUIV_STAGE).v NETLIST_NO_SCAN=$(EQUIV)/$(1)/in/$(EQUIV_STAGE).v

define equiv_rules
$(EQUIV)/$(1)/in/$(EQUIV_STAGE).v: $(BUILD)/$(1)/$(EQUIV_STAGE).odb
	@mkdir -p $$(@D)
	$$(call layout,flow/scripts/write_netlist.tcl,$(EQUIV)/$(1)/write_netlist.log,$$(call netlist_env,$(1)))

# reference from the RTL, scan outputs removed, slice boxed at the top
$(EQUIV)/$(1)/in/ref.v: $$(SOURCES_$(1)) tools/equiv.mk
	@mkdir -p $$(@D)
	$(SYNTH_TOOL) ref --top $(1) $$(addprefix --lib ,$$(EQUIV_LIBS)) \
		$$(addprefix --blackbox ,$$(BLACKBOXES_$(1))) --ignore-assertions --remove-port scan_out \
		--findings $$@.findings -o $$@ $$(SOURCES_$(1)) > $(EQUIV)/$(1)/ref.log 2>&1 \
		|| { tail -20 $(EQUIV)/$(1)/ref.log; exit 1; }

# hints from the synthesis that made the netlist
$(EQUIV)/$(1)/in/stages/hints.lec: $(BUILD)/$(1)/synth.v
	rm -rf $(EQUIV)/$(1)/in/stages
	@mkdir -p $(EQUIV)/$(1)/in
	cp -r $(BUILD)/$(1)/synth/stages $(EQUIV)/$(1)/in/stages

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in
# the real folder (cd -P) and reads everything from in/ below it
equiv-$(1): $(EQUIV)/$(1)/in/$(EQUIV_STAGE).v $(EQUIV)/$(1)/in/ref.v $(EQUIV)/$(1)/in/stages/hints.lec
	$$(call equiv_job,$(1),in/$(EQUIV_STAGE).v) > $(EQUIV)/$(1)/job.yaml
	@echo "equivalence of $(1) at $(EQUIV_STAGE)"
	@cd -P $(EQUIV)/$(1) && start=$$$$(date +%s) && \
	{ $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$$$?; } ; \
	echo "exit $$$$status after $$$$(( $$$$(date +%s) - start )) s" | tee -a equiv.log; \
	tail -5 equiv.log; test $$$$status -eq 0

# One gate of the netlist is changed. The proof must then fail with exit 1, not pass or give up.
equiv-fault-$(1): $(EQUIV)/$(1)/in/$(EQUIV_STAGE).v $(EQUIV)/$(1)/in/ref.v $(EQUIV)/$(1)/in/stages/hints.lec
	@mkdir -p $(EQUIV)/$(1)/in/fault
	sed '0,/ AND2x2_ASAP7_75t_\(S\?L\) /s// OR2x2_ASAP7_75t_\1 /' $(EQUIV)/$(1)/in/$(EQUIV_STAGE).v \
		> $(EQUIV)/$(1)/in/fault/$(EQUIV_STAGE).v
	! cmp -s $(EQUIV)/$(1)/in/$(EQUIV_STAGE).v $(EQUIV)/$(1)/in/fault/$(EQUIV_STAGE).v
	$$(call equiv_job,$(1),in/fault/$(EQUIV_STAGE).v) > $(EQUIV)/$(1)/job_fault.yaml
	@cd -P $(EQUIV)/$(1) && start=$$$$(date +%s) && \
	{ $(EQUIV_TOOL) --config job_fault.yaml > equiv_fault.log 2>&1; status=$$$$?; } ; \
	echo "exit $$$$status after $$$$(( $$$$(date +%s) - start )) s" | tee -a equiv_fault.log; \
	tail -5 equiv_fault.log; test $$$$status -eq 1
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

equiv: $(foreach level,$(LEVELS),equiv-$(level))

.PHONY: equiv $(foreach level,$(LEVELS),equiv-$(level) equiv-fault-$(level))
