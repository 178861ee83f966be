# checks that hold each level's layout stage to its constraints, placement and supplies
CHECK_STAGE ?= detail_place
check-stage-%: $(BUILD)/%/$(CHECK_STAGE).odb
	$(call layout,flow/scripts/check_stage.tcl,$(BUILD)/$*/check_$(CHECK_STAGE).log,$(call level_env,$*) CHECK_STAGE=$(CHECK_STAGE))

# the routed slack check on a top whose setup miss is past its pending row's figure and whose hold
# miss is listed nowhere; it must exit 1 with a failure line for each
CHECK_ROUTE ?= scripts/check_route.py
CHECK_ROUTE_CASE := tests/cases/check_route_bad
test-check-route-bad:
	@mkdir -p $(BUILD)/ci; \
	$(PYTHON) $(CHECK_ROUTE) --level phoebe_msc --stage eco --build $(CHECK_ROUTE_CASE) \
		> $(BUILD)/ci/check_route_bad.log 2>&1; status=$$?; \
	cat $(BUILD)/ci/check_route_bad.log; \
	test $$status -eq 1 || { echo "the route check exited $$status on the bad top"; exit 1; }; \
	grep -q '^FAIL phoebe_msc: setup slack -300.0 ps' $(BUILD)/ci/check_route_bad.log || \
		{ echo "the route check did not fail the setup figure"; exit 1; }; \
	grep -q '^FAIL phoebe_msc: hold slack -50.0 ps' $(BUILD)/ci/check_route_bad.log || \
		{ echo "the route check did not fail the hold figure"; exit 1; }; \
	echo "the route check fails the bad top on setup and hold, as it must"

.PHONY: test-check-route-bad
