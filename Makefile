include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
SIGNOFF_HELPERS := /opt/signoff
BUILD ?= build
PYTHON ?= python3

# cell libraries: LVT first, since the first file sets the units; RVT only for the port driver
# and the clock gate that the wrapper instantiates
VT_TAGS := LVT SLVT RVT
corner_libs = $(foreach vt,$(VT_TAGS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)
MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeram_256x128.lib
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L SL R,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(LEF_DIR)/fakeregfile_64x64.lef $(LEF_DIR)/fakeram_256x128.lef

export PLATFORM_DIR SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS

LEVELS := msc_slice phoebe_msc
json_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
SOURCES_msc_slice ?= $(call json_files,designs/msc_slice.json)
SOURCES_phoebe_msc ?= $(call json_files,design.json)
BLACKBOXES_msc_slice :=
BLACKBOXES_phoebe_msc := msc_slice

# the slice as a block of the top
SLICE_VIEWS := $(BUILD)/msc_slice/views
BLOCK_LEFS_msc_slice :=
BLOCK_LEFS_phoebe_msc := $(SLICE_VIEWS)/msc_slice.lef
BLOCK_LIBS_phoebe_msc = $(SLICE_VIEWS)/msc_slice_$(1).lib

# Each stage rebuilds when the content of its inputs changes, never for a date alone.
# A stage's key is a digest of its own scripts and of the key of the stage before it.
digest = $(shell { cat $(1) 2>/dev/null; echo '$(2)'; } | sha256sum | cut -c1-16)
COMMON_SCRIPTS := flow/scripts/open.tcl
STAGES := floorplan scan_swap global_place scan_stitch detail_place global_route clock_tree route eco

script_floorplan = flow/scripts/floorplan_$(1).tcl flow/scripts/grid_$(1).tcl
script_scan_swap = flow/scripts/scan_swap.tcl
# the top places its crossbar registers and repeaters with scripts of its own
level_script = $(if $(wildcard flow/scripts/$(1)_$(2).tcl),flow/scripts/$(1)_$(2).tcl,flow/scripts/$(1).tcl)
script_global_place = $(call level_script,global_place,$(1))
script_scan_stitch = flow/scripts/scan_stitch.tcl
script_detail_place = $(call level_script,detail_place,$(1))
script_global_route = flow/scripts/global_route.tcl
# the top builds its own clock structure around the slices' pins
script_clock_tree = $(if $(wildcard flow/scripts/clock_tree_$(1).tcl),flow/scripts/clock_tree_$(1).tcl,flow/scripts/clock_tree.tcl)
script_route = flow/scripts/route.tcl
script_eco = flow/scripts/eco.tcl
script_views = flow/scripts/views.tcl

# the last stage of the layout, whose database and final.def, final.v and final.spef
# the reports and hand-off views read
FINAL_STAGE ?= eco

# the slice stage that the top's views come from
VIEW_STAGE ?= $(FINAL_STAGE)

extra_key_msc_slice :=
extra_key_phoebe_msc = $(KEY_msc_slice_views)

define level_rules
KEY_$(1)_synth := $$(call digest,$$(SOURCES_$(1)) tools/synth.tcl tools/tools.mk flow/sdc/$(1).sdc,$$(BLACKBOXES_$(1)) $$(SLOW_LIBS))
KEY_$(1)_floorplan := $$(call digest,$$(COMMON_SCRIPTS) flow/settings/$(1).tcl flow/sdc/$(1).sdc $$(call script_floorplan,$(1)),$$(KEY_$(1)_synth) $$(extra_key_$(1)))
KEY_$(1)_scan_swap := $$(call digest,$$(script_scan_swap),$$(KEY_$(1)_floorplan))
KEY_$(1)_global_place := $$(call digest,$$(call script_global_place,$(1)),$$(KEY_$(1)_scan_swap))
KEY_$(1)_scan_stitch := $$(call digest,$$(script_scan_stitch),$$(KEY_$(1)_global_place))
KEY_$(1)_detail_place := $$(call digest,$$(call script_detail_place,$(1)),$$(KEY_$(1)_scan_stitch))
KEY_$(1)_global_route := $$(call digest,$$(script_global_route),$$(KEY_$(1)_detail_place))
KEY_$(1)_clock_tree := $$(call digest,$$(call script_clock_tree,$(1)),$$(KEY_$(1)_detail_place))
KEY_$(1)_route := $$(call digest,$$(script_route),$$(KEY_$(1)_clock_tree))
KEY_$(1)_eco := $$(call digest,$$(script_eco),$$(KEY_$(1)_route))
KEY_$(1)_views := $$(call digest,$$(script_views) flow/sdc/$(1).sdc,$$(KEY_$(1)_$$(VIEW_STAGE)) $$(VIEW_STAGE))

$(BUILD)/$(1)/%.key: FORCE
	@mkdir -p $$(@D)
	@echo '$$(KEY_$(1)_$$*)' | cmp -s - $$@ || echo '$$(KEY_$(1)_$$*)' > $$@

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.key
	$$(call synthesize,$(1),$$@,$(BUILD)/$(1)/synth,$$(SOURCES_$(1)),$$(BLACKBOXES_$(1)),flow/sdc/$(1).sdc)

$(1)-synth: $(BUILD)/$(1)/synth.v
endef

# the environment of a level's layout stages
level_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) BLOCK_LEFS='$(BLOCK_LEFS_$(1))' \
	SLOW_BLOCK_LIBS='$(call BLOCK_LIBS_$(1),slow)' TYPICAL_BLOCK_LIBS='$(call BLOCK_LIBS_$(1),typical)' \
	FAST_BLOCK_LIBS='$(call BLOCK_LIBS_$(1),fast)'

# a layout stage: $(1) level, $(2) stage, $(3) the stage before it, $(4) script
define stage_rule
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).key $(3) $$(BLOCK_LEFS_$(1))
	$$(call layout,$(4),$(BUILD)/$(1)/$(2).log,$$(call level_env,$(1)))

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),\
	$(eval $(call stage_rule,$(level),floorplan,$(BUILD)/$(level)/synth.v,flow/scripts/floorplan_$(level).tcl))\
	$(eval $(call stage_rule,$(level),scan_swap,$(BUILD)/$(level)/floorplan.odb,flow/scripts/scan_swap.tcl))\
	$(eval $(call stage_rule,$(level),global_place,$(BUILD)/$(level)/scan_swap.odb,$(call script_global_place,$(level))))\
	$(eval $(call stage_rule,$(level),scan_stitch,$(BUILD)/$(level)/global_place.odb,flow/scripts/scan_stitch.tcl))\
	$(eval $(call stage_rule,$(level),detail_place,$(BUILD)/$(level)/scan_stitch.odb,$(call script_detail_place,$(level))))\
	$(eval $(call stage_rule,$(level),global_route,$(BUILD)/$(level)/detail_place.odb,flow/scripts/global_route.tcl))\
	$(eval $(call stage_rule,$(level),clock_tree,$(BUILD)/$(level)/detail_place.odb,$(call script_clock_tree,$(level))))\
	$(eval $(call stage_rule,$(level),route,$(BUILD)/$(level)/clock_tree.odb,flow/scripts/route.tcl))\
	$(eval $(call stage_rule,$(level),eco,$(BUILD)/$(level)/route.odb,flow/scripts/eco.tcl)))

export SIGNOFF_MODE = flow

# slice views for the top, one session a corner, from constraints without port drivers
VIEW_ENV = $(call level_env,msc_slice) FLOW_VIEWS=1 SIGNOFF_MODE=func VIEW_STAGE=$(VIEW_STAGE)
$(SLICE_VIEWS)/msc_slice.lef: $(BUILD)/msc_slice/views.key $(BUILD)/msc_slice/$(VIEW_STAGE).odb
	@mkdir -p $(SLICE_VIEWS)
	$(call layout,$(script_views),$(BUILD)/msc_slice/views_fast.log,$(VIEW_ENV) VIEW_CORNER=fast)
	$(call layout,$(script_views),$(BUILD)/msc_slice/views_typical.log,$(VIEW_ENV) VIEW_CORNER=typical)
	$(call layout,$(script_views),$(BUILD)/msc_slice/views_slow.log,$(VIEW_ENV) VIEW_CORNER=slow)

msc_slice-views: $(SLICE_VIEWS)/msc_slice.lef

# steps over both levels
synth: msc_slice-synth phoebe_msc-synth
floorplan: msc_slice-floorplan phoebe_msc-floorplan
place: msc_slice-detail_place phoebe_msc-detail_place
cts: msc_slice-clock_tree phoebe_msc-clock_tree
route: msc_slice-route phoebe_msc-route
eco: msc_slice-eco phoebe_msc-eco

# reports and checks
TIMING_STAGE ?= detail_place
timing-%: $(BUILD)/%/$(TIMING_STAGE).odb
	$(call layout,flow/scripts/timing.tcl,$(BUILD)/$*/timing_$(TIMING_STAGE).log,$(call level_env,$*) TIMING_STAGE=$(TIMING_STAGE))

# clock arrival at each level's routed registers and, at the top, at the slices' pins; each
# report fails when a limit of flow/settings/clock_report.tcl is missed
CLOCK_CORNERS := slow fast
# The top's tree needs only the slice's figures, so a slice that misses a limit of its own
# still gives them here; clock-report-msc_slice judges the limits.
$(BUILD)/msc_slice/reports/clock_%.rpt: $(BUILD)/msc_slice/eco.odb
	@$(call layout_command,flow/scripts/clock_report.tcl,$(BUILD)/msc_slice/clock_$*.log,$(call level_env,msc_slice) CLOCK_CORNER=$*) \
		|| grep -q '^registers' $@ || { tail -20 $(BUILD)/msc_slice/clock_$*.log; exit 1; }

# order-only, since a new report follows a new slice layout, which already rebuilds the top
$(BUILD)/phoebe_msc/clock_tree.odb: | $(foreach corner,$(CLOCK_CORNERS),$(BUILD)/msc_slice/reports/clock_$(corner).rpt)

clock-report-%: $(BUILD)/%/eco.odb
	@failed=""; for corner in $(CLOCK_CORNERS); do \
		$(call layout_command,flow/scripts/clock_report.tcl,$(BUILD)/$*/clock_$${corner}.log,$(call level_env,$*) CLOCK_CORNER=$$corner) \
		|| failed="$$failed $$corner"; \
		cat $(BUILD)/$*/reports/clock_$${corner}.rpt; \
	done; test -z "$$failed" || { echo "clock report of $* missed at:$$failed"; exit 1; }

# flat timing across both levels, one session a corner and mode; setup is judged at the slow
# corner and hold at the fast, and every pair runs before the rule fails
FLAT_MODES := func mbist shift
flat-timing: $(BUILD)/msc_slice/eco.odb $(BUILD)/phoebe_msc/eco.odb
	@failed=""; for mode in $(FLAT_MODES); do for corner in slow fast; do \
		$(call layout_command,flow/scripts/flat_timing.tcl,$(BUILD)/flat_$${mode}_$${corner}.log,BUILD=$(BUILD) FLAT_CORNER=$$corner SIGNOFF_MODE=$$mode) \
		|| { tail -3 $(BUILD)/flat_$${mode}_$${corner}.log; failed="$$failed $$mode/$$corner"; }; \
		echo "flat timing, $$mode at $$corner: $$(tr '\n' ' ' < $(BUILD)/flat/$${mode}_$${corner}/summary.rpt)"; \
	done; done; test -z "$$failed" || { echo "flat timing missed:$$failed"; exit 1; }

# The top's static drop with each slice's current spread along its own M6 pin shapes, at the
# power of the sign-off runs in IR_RUN (the top) and IR_SLICE_RUN (the slice, a whole run), against
# the top's limit. It stands in for the sign-off command's drop at the top, which takes a slice as
# one node tied to the middle of each of its pin shapes (signoff/pending, phoebe_msc:ir). Its bad
# input keeps the shapes whole, as the command draws them, and must fail on the drop figure itself.
IR_RUN ?= $(BUILD)/signoff/phoebe_msc
IR_SLICE_RUN ?= $(BUILD)/signoff/msc_slice
ir-spread: $(BUILD)/phoebe_msc/$(FINAL_STAGE).odb
	$(PYTHON) scripts/check_ir_spread.py --run $(IR_RUN) --slice-run $(IR_SLICE_RUN) --build $(BUILD) \
		--out $(BUILD)/ir_spread

test-ir-spread-bad: $(BUILD)/phoebe_msc/$(FINAL_STAGE).odb
	@if $(PYTHON) scripts/check_ir_spread.py --run $(IR_RUN) --slice-run $(IR_SLICE_RUN) --build $(BUILD) \
		--whole --out $(BUILD)/ir_spread_whole > $(BUILD)/ir_spread_whole.log 2>&1; then \
		cat $(BUILD)/ir_spread_whole.log; echo "the drop check passed with the slices' pin shapes whole"; exit 1; fi; \
	cat $(BUILD)/ir_spread_whole.log; \
	grep -Eq '^FAIL .*(VDD|VSS) drops [0-9.]+%' $(BUILD)/ir_spread_whole.log || \
		{ echo "the drop check failed without a drop figure"; exit 1; }; \
	echo "the drop check fails with the slices' pin shapes whole, as it must"

# worst setup and hold slack of every path class at the memory macros of each level, one session
# a level, mode and corner; every session runs before the rule fails
MEMORY_MODES := func mbist
MEMORY_TIGHTEN ?= 0
memory_session = rm -f $(BUILD)/$(1)/reports/memory_paths/$(2)_$(3)_summary.rpt; \
	$(call layout_command,flow/scripts/memory_paths.tcl,$(BUILD)/$(1)/memory_$(2)_$(3).log,$(call level_env,$(1)) \
	FINAL_STAGE=$(FINAL_STAGE) SIGNOFF_MODE=$(2) MEMORY_CORNER=$(3) MEMORY_TIGHTEN=$(MEMORY_TIGHTEN)) \
	|| { tail -n 25 $(BUILD)/$(1)/memory_$(2)_$(3).log; failed="$$failed $(1)/$(2)/$(3)"; }; \
	cat $(BUILD)/$(1)/reports/memory_paths/$(2)_$(3)_summary.rpt 2>/dev/null;

memory-paths: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(FINAL_STAGE).odb)
	@failed=""; \
	$(foreach level,$(LEVELS),$(foreach mode,$(MEMORY_MODES),$(foreach corner,slow fast,$(call memory_session,$(level),$(mode),$(corner))))) \
	test -z "$$failed" || { echo "memory paths missed:$$failed"; exit 1; }; \
	echo "memory paths met at every macro, class, mode and corner"

# top nets with M7 wires over a slice, with their endpoints
top-m7-crossings: $(BUILD)/phoebe_msc/$(FINAL_STAGE).odb
	$(call layout,flow/scripts/m7_crossings.tcl,$(BUILD)/phoebe_msc/m7_crossings.log,$(call level_env,phoebe_msc) FINAL_STAGE=$(FINAL_STAGE))
	@tail -1 $(BUILD)/phoebe_msc/m7_crossings.log

check-floorplan-%: $(BUILD)/%/detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --level $* --def $(BUILD)/$*/detail_place.def \
		--lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_$*)

model:
	$(MAKE) -f model/model.mk

# the least write interval that the testbench's DRAM controller model allows a slice, at most two cycles
dram-bound:
	$(MAKE) -f tests/dram/dram.mk dram-bound

# the request queue's actions at the packers against the premises of the surviving mutant's
# argument, with a broken queue as bad input
packer-premises test-packer-premises-bad:
	$(MAKE) -f tests/packer/packer.mk $@

# unit tests of the codec (with the sign-off draw's surviving mutant, which the packer's cases must
# catch), memories, slice and top, the four-state reset check of the top and the
# packers' premises, each with its bad input, and the reference model's own tests
test:
	$(MAKE) -f tests/codec/codec.mk test-codec test-packer-mutant
	$(MAKE) -f tests/mem/mem.mk test-mem
	$(MAKE) -f tests/slice/slice.mk test-slice
	$(MAKE) -f tests/top/top.mk test-top
	$(MAKE) -f tests/fourstate/fourstate.mk test-fourstate test-fourstate-bad
	$(MAKE) -f tests/packer/packer.mk packer-premises test-packer-premises-bad
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# every check of a landing, as CI runs it
ci:
	bash scripts/ci.sh

# equivalence, early sign-off and stage checks of each level
include tools/equiv.mk
include flow/early.mk
include flow/ci.mk
include tests/gate/gate.mk
include flow/handoff.mk

FORCE:


.PHONY: ci
.PHONY: FORCE synth floorplan place cts route eco flat-timing memory-paths top-m7-crossings ir-spread test-ir-spread-bad model dram-bound packer-premises test-packer-premises-bad test $(foreach level,$(LEVELS),$(level)-synth $(foreach stage,$(STAGES),$(level)-$(stage))) msc_slice-views
.DELETE_ON_ERROR:
