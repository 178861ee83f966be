SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck
VIEW_TOOL   := openroad

THREADS ?= 8

# synthesis: $(1) top, $(2) netlist, $(3) report folder, $(4) sources, $(5) black boxes, $(6) constraints
define synthesize
	@echo "synthesis of $(1)"
	@mkdir -p $(3) $(3)/stages
	@SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_REPORTS='$(3)' SYNTH_STAGES='$(3)/stages' \
	SYNTH_FILES='$(4)' SYNTH_BLACKBOXES='$(5)' SYNTH_SDC='$(6)' SYNTH_SDC_DIR='$(SIGNOFF_HELPERS)' \
	SYNTH_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS)' \
	SYNTH_THREADS=$(THREADS) SIGNOFF_MODE=flow \
	$(SYNTH_TOOL) tools/synth.tcl > $(3)/synth.log 2>&1
endef

# one layout stage: $(1) script, $(2) log, $(3) more environment
define layout
	@echo "$(notdir $(basename $(2)))"
	@$(3) $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }
endef

# the same as one shell command, for loops: $(1) script, $(2) log, $(3) more environment
layout_command = $(3) $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# a picture of a DEF: $(1) script, $(2) log, $(3) more environment
define picture
	@$(3) QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_init -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }
endef

# the testbench on sources or a netlist: $(1) file list, $(2) top, $(3) plusargs, $(4) log
define simulate
	$(SIM_TOOL) sim -f $(1) --top $(2) $(3) > $(4) 2>&1
endef

# a routed netlist with the kit's cell models, specify blocks off: $(1) file list, $(2) top,
# $(3) plusargs, $(4) log, $(5) threads
define simulate_netlist
	$(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --threads $(5) --seed 1 $(3) > $(4) 2>&1
endef

# equivalence of a netlist with the RTL: $(1) job file, $(2) log
define prove
	$(EQUIV_TOOL) --config $(1) > $(2) 2>&1
endef
