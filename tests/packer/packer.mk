include tools/tools.mk

PACKER_BUILD := build/packer
# the top-level bench's runs that reach DROP_HALF or CLEAR, as test:seed
PACKER_RUNS := workload:1 random:1 random:2 mbist:1 collide:1

$(PACKER_BUILD)/files.f: tb/bench.f tests/packer/packer.mk
	mkdir -p $(@D)
	{ cat tb/bench.f; echo tests/packer/packer_premises.sv; echo tests/packer/packer_bind.sv; } > $@

# $(1) file list, $(2) test, $(3) seed, $(4) log
define packer_run
	$(call simulate,$(1),msc_tb,+test=$(2) +seed=$(3) +period_ns=0.709,$(4))
endef

# Every run must pass the bench and keep both premises at all four packers, and the workload must
# ask slice 2's packer, where the surviving mutant sits, for both actions.
.PHONY: packer-premises test-packer-premises-bad
packer-premises: $(PACKER_BUILD)/files.f
	@failed=""; \
	for run in $(PACKER_RUNS); do \
		test=$${run%:*}; seed=$${run#*:}; log=$(PACKER_BUILD)/$${test}_$${seed}.log; \
		$(call packer_run,$<,$$test,$$seed,$$log); \
		grep -h '^packer premises at' $$log | sed "s/^/$$test $$seed: /"; \
		grep -q 'BENCH PASS' $$log || failed="$$failed $$test:$$seed(bench)"; \
		! grep -q 'PREMISE BROKEN' $$log || failed="$$failed $$test:$$seed(premise)"; \
		test $$(grep -c '^packer premises at' $$log) -eq 4 || failed="$$failed $$test:$$seed(report)"; \
	done; \
	awk '/^packer premises at .*u_slice2/ && $$6 + 0 > 0 && $$8 + 0 > 0 { found = 1 } END { exit !found }' \
		$(PACKER_BUILD)/workload_1.log || failed="$$failed workload:1(slice 2 not asked for both)"; \
	if [ -n "$$failed" ]; then echo "packer premises failed:$$failed"; exit 1; fi; \
	echo "packer premises held in every run"

# bad input: a queue that asks for DROP_HALF whenever it writes the other slot
$(PACKER_BUILD)/bad/msc_crq.sv: rtl/msc_crq.sv
	mkdir -p $(@D)
	sed 's/(s1_fits ? CLEAR : DROP_HALF)/DROP_HALF/' $< > $@
	! cmp -s $< $@

test-packer-premises-bad: $(PACKER_BUILD)/files.f $(PACKER_BUILD)/bad/msc_crq.sv
	@{ echo $(PACKER_BUILD)/bad/msc_crq.sv; cat $(PACKER_BUILD)/files.f; } > $(PACKER_BUILD)/bad/files.f
	@$(call packer_run,$(PACKER_BUILD)/bad/files.f,random,1,$(PACKER_BUILD)/bad/random_1.log); \
	grep -m 3 'PREMISE BROKEN' $(PACKER_BUILD)/bad/random_1.log || \
		{ echo "the premises held on a queue that breaks them"; exit 1; }; \
	echo "the premise check fails on the broken queue, as it must"
