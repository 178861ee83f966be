EARLY := $(BUILD)/signoff_early

# constraints and taps of each level on its placed design
define early_rule
early-$(1): $(BUILD)/$(1)/detail_place.odb
	@mkdir -p $(EARLY)
	@echo "early sign-off of $(1)"
	@signoff run signoff/$(1).toml --early $(BUILD)/$(1)/detail_place.def --out $(EARLY)/$(1) \
		-j $(THREADS) > $(EARLY)/$(1).log 2>&1; status=$$$$?; tail -40 $(EARLY)/$(1).log; test $$$$status -eq 0
endef

$(foreach level,$(LEVELS),$(eval $(call early_rule,$(level))))

early: $(foreach level,$(LEVELS),early-$(level))

.PHONY: early $(foreach level,$(LEVELS),early-$(level))
