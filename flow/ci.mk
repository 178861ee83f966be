# checks that hold each level's layout stage to its constraints, placement and supplies
CHECK_STAGE ?= detail_place
check-stage-%: $(BUILD)/%/$(CHECK_STAGE).odb
	$(call layout,flow/scripts/check_stage.tcl,$(BUILD)/$*/check_$(CHECK_STAGE).log,$(call level_env,$*) CHECK_STAGE=$(CHECK_STAGE))
