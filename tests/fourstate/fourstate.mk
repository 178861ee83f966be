ifndef SIM_TOOL
include tools/tools.mk
endif

PYTHON ?= python3
FOURSTATE_BUILD := build/fourstate

# the top from an unknown reset: no control output may be unknown once the reset has acted
.PHONY: test-fourstate
test-fourstate:
	@mkdir -p $(FOURSTATE_BUILD)
	@$(call simulate,tests/fourstate/fourstate.f,fourstate_tb,--seed 1,$(FOURSTATE_BUILD)/fourstate.log); \
	$(PYTHON) scripts/check_fourstate.py $(FOURSTATE_BUILD)/fourstate.log --status $$?

# the same run on a top whose DRAM write valid passes through a register without reset, which must fail
.PHONY: test-fourstate-bad
test-fourstate-bad:
	@mkdir -p $(FOURSTATE_BUILD)
	@{ cat tests/fourstate/fourstate.f; echo tests/fourstate/fourstate_bad_top.sv; \
	   echo +define+FOURSTATE_DUT=fourstate_bad_top; } > $(FOURSTATE_BUILD)/bad.f
	@$(call simulate,$(FOURSTATE_BUILD)/bad.f,fourstate_tb,--seed 1,$(FOURSTATE_BUILD)/bad.log); \
	if $(PYTHON) scripts/check_fourstate.py $(FOURSTATE_BUILD)/bad.log --status $$?; then \
	  echo "four-state: the bad top passed"; exit 1; \
	else \
	  echo "four-state: the bad top failed as it must"; \
	fi
