include tools/tools.mk

DRAM_BUILD := build/dram

# the least write interval that the bench's DRAM controller model allows any slice, at most two cycles
.PHONY: dram-bound
dram-bound:
	mkdir -p $(DRAM_BUILD)
	printf '%s\n' --timescale 1ns/1ps tb/dram_model.sv tests/dram/dram_bound_tb.sv > $(DRAM_BUILD)/files.f
	$(call simulate,$(DRAM_BUILD)/files.f,dram_bound_tb,--seed 1,$(DRAM_BUILD)/bound.log) || { tail -5 $(DRAM_BUILD)/bound.log; false; }
	@grep -E '^(FIGURE|BENCH)' $(DRAM_BUILD)/bound.log
