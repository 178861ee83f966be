# GDS of each level: the routed DEF merged with the cells' and blocks' layouts
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# the SRAM macros have no layout in the kit, so their cells stay empty
GDS_ALLOW_EMPTY := fakeregfile_64x64 fakeram_256x128
BLOCK_GDS_msc_slice :=
BLOCK_GDS_phoebe_msc := $(BUILD)/msc_slice/final.gds

define gds_rule
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/$(FINAL_STAGE).odb $$(BLOCK_GDS_$(1)) flow/scripts/gds.py
	@echo "gds of $(1)"
	@LEVEL=$(1) DEF=$(BUILD)/$(1)/final.def GDS=$$@ BLOCK_LEFS='$$(BLOCK_LEFS_$(1))' \
		BLOCK_GDS='$$(BLOCK_GDS_$(1))' CELL_GDS='$(CELL_GDS)' GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
		$(KLAYOUT_PYTHON) flow/scripts/gds.py > $(BUILD)/$(1)/gds.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/gds.log

gds-$(1): $(BUILD)/$(1)/final.gds
endef

$(foreach level,$(LEVELS),$(eval $(call gds_rule,$(level))))

gds: $(foreach level,$(LEVELS),gds-$(level))

# pictures of the routed levels
IMAGE_WIDTH_msc_slice := 480
IMAGE_WIDTH_phoebe_msc := 900
define image_rule
image-$(1): $(BUILD)/$(1)/$(FINAL_STAGE).odb
	@mkdir -p doc/images
	$$(call picture,flow/scripts/picture_routed.tcl,$(BUILD)/$(1)/image.log,$$(call level_env,$(1)) DEF=$(BUILD)/$(1)/final.def IMAGE=doc/images/$(1)_routed.png WIDTH=$(IMAGE_WIDTH_$(1)))
endef

# placed pictures from the final layout without wires; the cells show only when drawn at about
# 0.2 um a pixel, so the top is drawn wide and scaled down
PLACED_DRAW_WIDTH_msc_slice := 800
PLACED_DRAW_WIDTH_phoebe_msc := 4200
define placed_image_rule
placed-image-$(1): $(BUILD)/$(1)/$(FINAL_STAGE).odb
	@mkdir -p doc/images $(BUILD)/$(1)/images
	$$(call picture,flow/scripts/picture.tcl,$(BUILD)/$(1)/placed_image.log,$$(call level_env,$(1)) DEF=$(BUILD)/$(1)/final.def IMAGE=$(BUILD)/$(1)/images/placed.png WIDTH=$(PLACED_DRAW_WIDTH_$(1)))
	convert $(BUILD)/$(1)/images/placed.png -resize $(IMAGE_WIDTH_$(1))x doc/images/$(1)_placed.png
endef

$(foreach level,$(LEVELS),$(eval $(call image_rule,$(level))))
$(foreach level,$(LEVELS),$(eval $(call placed_image_rule,$(level))))

images: $(foreach level,$(LEVELS),image-$(level) placed-image-$(level))

# the top's own views, written as the slice's are
TOP_VIEWS := $(BUILD)/phoebe_msc/views
TOP_VIEW_ENV = $(call level_env,phoebe_msc) FLOW_VIEWS=1 SIGNOFF_MODE=func VIEW_STAGE=$(FINAL_STAGE)
$(TOP_VIEWS)/phoebe_msc.lef: $(BUILD)/phoebe_msc/$(FINAL_STAGE).odb $(script_views)
	@mkdir -p $(TOP_VIEWS)
	$(call layout,$(script_views),$(BUILD)/phoebe_msc/views_fast.log,$(TOP_VIEW_ENV) VIEW_CORNER=fast)
	$(call layout,$(script_views),$(BUILD)/phoebe_msc/views_typical.log,$(TOP_VIEW_ENV) VIEW_CORNER=typical)
	$(call layout,$(script_views),$(BUILD)/phoebe_msc/views_slow.log,$(TOP_VIEW_ENV) VIEW_CORNER=slow)

# hand-off views of each level: GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode
# The kit's extraction rules hold one corner, so one SPEF serves the slow, typical and fast views.
HANDOFF := $(BUILD)/handoff
handoff_env = $(call level_env,$(1)) HANDOFF_DIR=$(HANDOFF)/$(1) FINAL_STAGE=$(FINAL_STAGE)
VIEWS_msc_slice := $(SLICE_VIEWS)
VIEWS_phoebe_msc := $(TOP_VIEWS)
# the modes that handoff.tcl writes, one session each
HANDOFF_MODES := func mbist shift
HANDOFF_CORNERS := slow typical fast

define handoff_rule
$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/$(FINAL_STAGE).odb flow/scripts/handoff.tcl $$(BLOCK_LEFS_$(1))
	@mkdir -p $(HANDOFF)/$(1)
	$$(call layout,flow/scripts/handoff.tcl,$(BUILD)/$(1)/handoff_func.log,$$(call handoff_env,$(1)) SIGNOFF_MODE=func)
	$$(call layout,flow/scripts/handoff.tcl,$(BUILD)/$(1)/handoff_mbist.log,$$(call handoff_env,$(1)) SIGNOFF_MODE=mbist)
	$$(call layout,flow/scripts/handoff.tcl,$(BUILD)/$(1)/handoff_shift.log,$$(call handoff_env,$(1)) SIGNOFF_MODE=shift)

handoff-$(1): $(BUILD)/$(1)/final.gds $(VIEWS_$(1))/$(1).lef $(HANDOFF)/$(1)/$(1).v
	cp $(BUILD)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(BUILD)/$(1)/final.spef $(HANDOFF)/$(1)/$(1).spef
	cp $(VIEWS_$(1))/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	cp $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_$(1))/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	@cd $(HANDOFF)/$(1) && for file in $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
		$(1).v $(1).spef $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc); do \
		test -s $$$$file || { echo "hand-off view $$$$file of $(1) is missing or empty"; exit 1; }; \
	done
	@ls -l $(HANDOFF)/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(level))))

handoff: $(foreach level,$(LEVELS),handoff-$(level))

# Sign-off: every level from its sources to GDS, the sign-off command on each level, one at
# a time and the slice first, then the project's own checks. Each run renews runs/signoff.csv with its
# figures, to be committed with the run's record. Every step runs, and the target
# fails if any of them failed. A check named here that has no rule yet fails as well.
SIGNOFF_DIR := $(BUILD)/signoff
# four jobs, so that a whole run of a slice fits in memory
SIGNOFF_JOBS ?= 4
# scan shift of every chain, the four-state reset check on the RTL and on the routed netlists, each
# with its bad input, flat timing in every mode, the memory paths, each level's clock arrivals against
# their limits, the netlist MBIST run, the SLVT share and utilization, and the top's static drop with
# the slices' current spread along their pin shapes, with its bad input
PROJECT_CHECKS := gate-scan four-state test-fourstate-gate test-fourstate-gate-bad flat-timing memory-paths \
	clock-report-msc_slice clock-report-phoebe_msc gate-mbist gate-vt ir-spread test-ir-spread-bad

four-state:
	$(MAKE) -f tests/fourstate/fourstate.mk test-fourstate test-fourstate-bad

signoff: gds
	@mkdir -p $(SIGNOFF_DIR)
	@failed=""; \
	for level in $(LEVELS); do \
		echo "sign-off of $$level"; \
		signoff run signoff/$$level.toml -D build=$(BUILD) --out $(SIGNOFF_DIR)/$$level -j $(SIGNOFF_JOBS) --record \
			> $(SIGNOFF_DIR)/$$level.log 2>&1 || failed="$$failed $$level"; \
		tail -1 $(SIGNOFF_DIR)/$$level.log; \
	done; \
	for check in $(PROJECT_CHECKS); do \
		echo "project check $$check"; \
		make --no-print-directory $$check > $(SIGNOFF_DIR)/$$check.log 2>&1 || failed="$$failed $$check"; \
		tail -1 $(SIGNOFF_DIR)/$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "every level and project check passed"

.PHONY: gds images handoff signoff four-state $(foreach level,$(LEVELS),gds-$(level) image-$(level) placed-image-$(level) handoff-$(level))
