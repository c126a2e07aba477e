# CONTINUOUS INTEGRATION
# Lock, design and testbench checks of both levels, the lane through
# placement with the floorplan check, and early sign-off of both levels: the
# lane on its placed database, the top on its synthesized netlist.
CI_OUT := $(BUILD)/ci
SIGNOFF := signoff

.PHONY: ci ci-function ci-lane ci-top
ci: ci-function ci-lane ci-top

ci-function:
	$(SIGNOFF) run signoff/abf_top.toml --only lock,design,bench,mutants --out $(CI_OUT)/top-function
	$(SIGNOFF) run signoff/abf_lane.toml --only lock,design,bench --out $(CI_OUT)/lane-function

ci-lane: $(LANE_RESULTS)/3_place.odb
	$(LANE_PYTHON) scripts/check_floorplan.py --lane $(LANE_RESULTS)/3_place.odb \
	  --lane-floorplan $(LANE_RESULTS)/2_1_floorplan.odb --lane-config $(LANE_CONFIG)
	$(MAKE) --no-print-directory check-floorplan-selftest
	$(SIGNOFF) run signoff/abf_lane.toml --early $(LANE_RESULTS)/3_place.odb --out $(CI_OUT)/lane-early

ci-top: $(LANE_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory top-synth TOP_LANE_VIEWS=$(TOP_LANE_EARLY)
	$(SIGNOFF) run signoff/abf_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/top-early

# SIGN-OFF
# Every level from a clean checkout, the project's own checks, then the
# sign-off command on each level. The top's flow ends at placement for now,
# so its run judges what exists and fails the rest.
.PHONY: signoff own-checks
own-checks: lane-checks scan-flush-lane four-state

signoff: lane-final lane-views top-place
	status=0; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(SIGNOFF) run signoff/abf_lane.toml --out $(BUILD)/signoff/abf_lane || status=1; \
	$(SIGNOFF) run signoff/abf_top.toml --out $(BUILD)/signoff/abf_top || status=1; \
	exit $$status
