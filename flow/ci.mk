# CONTINUOUS INTEGRATION
# Lock, design, testbench, coverage and mutant checks, the lane through
# placement with the floorplan check, and early sign-off of both levels: the
# lane on its placed database, the top on its synthesized netlist.
CI_OUT := $(BUILD)/ci
SIGNOFF := signoff

.PHONY: ci ci-function ci-lane ci-top
ci: ci-function ci-lane ci-top

ci-function:
	$(SIGNOFF) run signoff/abf_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top-function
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
# Every level from a clean checkout to GDS, the project's own checks on the
# routed databases, then the sign-off command on each level. The sign-off
# runs use SIGNOFF_JOBS cores: at 7 the top's DRC decks together outgrew
# this machine's 47 GB, and one deck was ended by the memory limit.
# SIGNOFF_FLAGS passes --record or --release.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
.PHONY: signoff own-checks
own-checks: lane-checks scan-flush-lane four-state

signoff: lane-final lane-views top-final
	status=0; \
	$(MAKE) --no-print-directory -k own-checks SCAN_LANE_STAGE=6_final SCAN_TOP_STAGE=6_final \
	  TOP_FLOORPLAN_STAGE=6_final || status=1; \
	$(SIGNOFF) run signoff/abf_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/abf_lane || status=1; \
	$(SIGNOFF) run signoff/abf_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/abf_top || status=1; \
	exit $$status
