include tools/tools.mk

CODEC_BUILD   ?= build/codec
CODEC_VECTORS ?= tests/cases/codec_vectors.txt
CODEC_RTL      = rtl/msc_bdi_base.sv rtl/msc_bdi_delta.sv rtl/msc_fpc_classify.sv rtl/msc_fpc_nibbles.sv \
                 rtl/msc_fpc_field.sv rtl/msc_fpc_expand.sv rtl/msc_fpc_place.sv rtl/msc_fpc_extract.sv \
                 rtl/msc_compressor.sv rtl/msc_decompressor.sv rtl/msc_tag_check.sv rtl/msc_packer.sv \
                 tests/codec/codec_harness.sv
CODEC_FLAGS    = --cc --exe --build -j 2 -O2 --top-module codec_harness -Wno-fatal -Wno-WIDTH

.PHONY: test-codec

# the package is copied at each width so that both builds are tested from the same sources
$(CODEC_BUILD)/w%/msc_pkg.sv: rtl/msc_pkg.sv
	mkdir -p $(dir $@)
	sed 's/localparam int W *= *[0-9]*;/localparam int W          = $*;/' $< > $@
	grep -q 'int W          = $*;' $@

$(CODEC_BUILD)/w64/Vcodec_harness: $(CODEC_BUILD)/w64/msc_pkg.sv $(CODEC_RTL) tests/codec/codec_test.cpp
	verilator $(CODEC_FLAGS) --Mdir $(CODEC_BUILD)/w64 -o Vcodec_harness $^

$(CODEC_BUILD)/w32/Vcodec_harness: $(CODEC_BUILD)/w32/msc_pkg.sv $(CODEC_RTL) tests/codec/codec_test.cpp
	verilator $(CODEC_FLAGS) --Mdir $(CODEC_BUILD)/w32 -o Vcodec_harness $^

# four-state reset check, with every data input unknown
$(CODEC_BUILD)/w64/reset.f: $(CODEC_BUILD)/w64/msc_pkg.sv $(CODEC_RTL) tests/codec/codec_reset_tb.sv
	mkdir -p $(dir $@)
	printf '%s\n' $^ > $@

$(CODEC_BUILD)/w32/reset.f: $(CODEC_BUILD)/w32/msc_pkg.sv $(CODEC_RTL) tests/codec/codec_reset_tb.sv
	printf '%s\n' $^ > $@

# a run with one expected size moved must fail, or the checks prove nothing
test-codec: $(CODEC_BUILD)/w64/Vcodec_harness $(CODEC_BUILD)/w32/Vcodec_harness $(CODEC_BUILD)/w64/reset.f $(CODEC_BUILD)/w32/reset.f
	test -f $(CODEC_VECTORS)
	$(CODEC_BUILD)/w64/Vcodec_harness --vectors=$(CODEC_VECTORS) --seed=1
	$(CODEC_BUILD)/w32/Vcodec_harness --vectors=$(CODEC_VECTORS) --seed=2
	! $(CODEC_BUILD)/w64/Vcodec_harness --seed=3 --random=200 --break-expectation > $(CODEC_BUILD)/break.log
	grep -q '^FAIL' $(CODEC_BUILD)/break.log
	$(call simulate,$(CODEC_BUILD)/w64/reset.f,codec_reset_tb,--seed 1,$(CODEC_BUILD)/w64/reset.log) || { tail -20 $(CODEC_BUILD)/w64/reset.log; false; }
	grep -q '^PASS' $(CODEC_BUILD)/w64/reset.log
	$(call simulate,$(CODEC_BUILD)/w32/reset.f,codec_reset_tb,--seed 1,$(CODEC_BUILD)/w32/reset.log) || { tail -20 $(CODEC_BUILD)/w32/reset.log; false; }
	grep -q '^PASS' $(CODEC_BUILD)/w32/reset.log

# The sign-off draw's surviving mutant turns the packer's DROP_HALF compare into a CLEAR compare,
# which the slice cannot see. The packer's own cases must catch it: a copy with it must fail the
# cases of a DROP_HALF on a raw slot and of a CLEAR of the line's own raw copy.
PACKER_MUTANT_RTL = $(filter-out rtl/msc_packer.sv,$(CODEC_RTL)) $(CODEC_BUILD)/mutant/msc_packer.sv

$(CODEC_BUILD)/mutant/msc_packer.sv: rtl/msc_packer.sv
	mkdir -p $(dir $@)
	sed 's/(old_raw & (in_action != DROP_HALF))/(old_raw \& (in_action != CLEAR))/' $< > $@
	! cmp -s $< $@

$(CODEC_BUILD)/mutant/Vcodec_harness: $(CODEC_BUILD)/w32/msc_pkg.sv $(PACKER_MUTANT_RTL) tests/codec/codec_test.cpp
	verilator $(CODEC_FLAGS) --Mdir $(CODEC_BUILD)/mutant -o Vcodec_harness $^

.PHONY: test-packer-mutant
test-packer-mutant: $(CODEC_BUILD)/mutant/Vcodec_harness
	! $(CODEC_BUILD)/mutant/Vcodec_harness --vectors=$(CODEC_VECTORS) --seed=2 > $(CODEC_BUILD)/mutant/run.log
	grep -q '^ERROR packer: drop on a raw slot: 1 victims' $(CODEC_BUILD)/mutant/run.log
	grep -q '^ERROR packer: clear its own raw copy: same line flag' $(CODEC_BUILD)/mutant/run.log
	grep -q '^FAIL' $(CODEC_BUILD)/mutant/run.log
