CODEC_BUILD   ?= build/codec
CODEC_VECTORS ?= tests/cases/codec_vectors.txt
CODEC_RTL      = rtl/msc_bdi_base.sv rtl/msc_bdi_delta.sv rtl/msc_fpc_classify.sv rtl/msc_fpc_nibbles.sv \
                 rtl/msc_fpc_field.sv rtl/msc_fpc_expand.sv rtl/msc_fpc_place.sv rtl/msc_fpc_extract.sv rtl/msc_compressor.sv rtl/msc_decompressor.sv \
                 rtl/msc_tag_check.sv rtl/msc_packer.sv tests/codec/codec_harness.sv
CODEC_FLAGS    = --cc --exe --build -j 2 -O2 --top-module codec_harness -Wno-fatal -Wno-WIDTH

.PHONY: test-codec

# the package is copied with W = 32 so that the narrow build is tested from the same sources
$(CODEC_BUILD)/w32/msc_pkg.sv: rtl/msc_pkg.sv
	mkdir -p $(dir $@)
	sed 's/localparam int W *= *64;/localparam int W          = 32;/' $< > $@
	grep -q 'int W          = 32;' $@

$(CODEC_BUILD)/w64/Vcodec_harness: rtl/msc_pkg.sv $(CODEC_RTL) tests/codec/codec_test.cpp
	verilator $(CODEC_FLAGS) --Mdir $(CODEC_BUILD)/w64 -o Vcodec_harness rtl/msc_pkg.sv $(CODEC_RTL) tests/codec/codec_test.cpp

$(CODEC_BUILD)/w32/Vcodec_harness: $(CODEC_BUILD)/w32/msc_pkg.sv $(CODEC_RTL) tests/codec/codec_test.cpp
	verilator $(CODEC_FLAGS) --Mdir $(CODEC_BUILD)/w32 -o Vcodec_harness $(CODEC_BUILD)/w32/msc_pkg.sv $(CODEC_RTL) tests/codec/codec_test.cpp

test-codec: $(CODEC_BUILD)/w64/Vcodec_harness $(CODEC_BUILD)/w32/Vcodec_harness
	test -f $(CODEC_VECTORS)
	$(CODEC_BUILD)/w64/Vcodec_harness --vectors=$(CODEC_VECTORS) --seed=1
	$(CODEC_BUILD)/w32/Vcodec_harness --vectors=$(CODEC_VECTORS) --seed=2
