# checks that hold each level's layout stage to its constraints, placement and supplies
CHECK_STAGE ?= detail_place
check-stage-%: $(BUILD)/%/$(CHECK_STAGE).odb
	$(call layout,flow/scripts/check_stage.tcl,$(BUILD)/$*/check_$(CHECK_STAGE).log,$(call level_env,$*) CHECK_STAGE=$(CHECK_STAGE))

# the routed check on a top whose setup miss is past its pending row's figure, whose hold miss is
# listed nowhere and whose 300 router violations are more than its routing row's 2; it must exit 1
# with a failure line for each
CHECK_ROUTE ?= scripts/check_route.py
CHECK_ROUTE_CASE := tests/cases/check_route_bad
test-check-route-bad:
	@rm -rf $(BUILD)/ci/check_route_case; mkdir -p $(BUILD)/ci/check_route_case; \
	cp -r $(CHECK_ROUTE_CASE)/phoebe_msc $(BUILD)/ci/check_route_case/; \
	for n in $$(seq 300); do \
		printf 'violation type: Short\n\tsrcs: net%d net%d\n\tbbox = ( %d.0, 10.0 ) - ( %d.1, 10.1 ) on Layer M2\n' \
			$$n $$((n + 1)) $$n $$n; \
	done > $(BUILD)/ci/check_route_case/phoebe_msc/reports/eco_drc.rpt; \
	$(PYTHON) $(CHECK_ROUTE) --level phoebe_msc --stage eco --build $(BUILD)/ci/check_route_case \
		--pending $(CHECK_ROUTE_CASE)/pending > $(BUILD)/ci/check_route_bad.log 2>&1; status=$$?; \
	cat $(BUILD)/ci/check_route_bad.log; \
	test $$status -eq 1 || { echo "the route check exited $$status on the bad top"; exit 1; }; \
	grep -q '^FAIL phoebe_msc: 300 router violations' $(BUILD)/ci/check_route_bad.log || \
		{ echo "the route check did not fail the router violations"; exit 1; }; \
	grep -q '^FAIL phoebe_msc: setup slack -300.0 ps' $(BUILD)/ci/check_route_bad.log || \
		{ echo "the route check did not fail the setup figure"; exit 1; }; \
	grep -q '^FAIL phoebe_msc: hold slack -50.0 ps' $(BUILD)/ci/check_route_bad.log || \
		{ echo "the route check did not fail the hold figure"; exit 1; }; \
	echo "the route check fails the bad top on router violations, setup and hold, as it must"

.PHONY: test-check-route-bad
