PROJECT_ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
BUILD := $(PROJECT_ROOT)/build
PYTHON := python3
OPENROAD := openroad
STAMP := $(PYTHON) scripts/stamp.py

SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

# PLATFORM
PLATFORM_DIR := $(BUILD)/platform/ihp-sg13g2
PLATFORM_DONE := $(PLATFORM_DIR)/graded

.PHONY: platform
platform: $(PLATFORM_DONE)

$(BUILD)/stamps/platform: FORCE
	@$(STAMP) $@ flow/platform/make_platform.py --value $(FLOW_HOME)

$(PLATFORM_DONE): $(BUILD)/stamps/platform
	$(PYTHON) flow/platform/make_platform.py --flow-home $(FLOW_HOME) --out $(BUILD)/platform

# LANE
LANE_WORK := $(BUILD)/flow-lane
LANE_RESULTS := $(LANE_WORK)/results/ihp-sg13g2/abf_lane/base
LANE_LOGS := $(LANE_WORK)/logs/ihp-sg13g2/abf_lane/base
LANE_STAMPS := $(LANE_WORK)/stamps
LANE_PICTURE := $(LANE_WORK)/reports/ihp-sg13g2/abf_lane/base/abf_lane_layout.png
LANE_SOURCES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
LANE_CONFIG := flow/abf_lane/config.mk
LANE_THREADS ?= 8
LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/$(LANE_CONFIG) FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(LANE_WORK) PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_ROOT=$(PROJECT_ROOT) \
  LANE_SOURCES="$(LANE_SOURCES)" NUM_CORES=$(LANE_THREADS)
LANE_PYTHON = $(OPENROAD) -no_splash -exit -python -threads $(LANE_THREADS)

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-eco lane-final
lane-synth: $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_place.odb
lane-cts: $(LANE_RESULTS)/4_cts.odb
lane-grt: $(LANE_RESULTS)/5_1_grt.odb
lane-route: $(LANE_RESULTS)/5_2_route.odb
lane-eco: $(LANE_RESULTS)/5_route.odb
lane-final: $(LANE_RESULTS)/6_final.gds $(LANE_PICTURE)

# Each stage is stamped with the content of its committed inputs
$(LANE_STAMPS)/yosys: FORCE
	@$(STAMP) $@ $(LANE_SOURCES) $(LANE_CONFIG) flow/synth/synth.tcl --value "$(LANE_SOURCES)"

$(LANE_STAMPS)/synth: FORCE
	@$(STAMP) $@ flow/synth/join_test_enable.tcl $(wildcard flow/constraints/abf_lane.*.sdc)

$(LANE_STAMPS)/floorplan: FORCE
	@$(STAMP) $@ $(LANE_CONFIG) flow/abf_lane/floorplan.py flow/abf_lane/scan.py \
	  flow/abf_lane/make_tracks.tcl flow/abf_lane/fastroute.tcl flow/abf_lane/pdn.tcl

$(LANE_STAMPS)/place: FORCE
	@$(STAMP) $@ $(LANE_CONFIG) flow/abf_lane/scan.py scripts/connect_supplies.tcl

$(LANE_STAMPS)/cts: FORCE
	@$(STAMP) $@ $(LANE_CONFIG) flow/abf_lane/clock_plan.tcl flow/abf_lane/post_cts.tcl \
	  flow/abf_lane/clock_balance.tcl flow/abf_lane/clock_leaves.tcl

$(LANE_STAMPS)/route: FORCE
	@$(STAMP) $@ $(LANE_CONFIG) flow/abf_lane/pre_global_route.tcl flow/abf_lane/post_global_route.tcl

$(LANE_STAMPS)/route-repair: FORCE
	@$(STAMP) $@ flow/abf_lane/route_parasitics.tcl flow/abf_lane/route_repair.tcl \
	  flow/abf_lane/clock_leaves.tcl flow/abf_lane/route_trunk.tcl

$(LANE_STAMPS)/picture: FORCE
	@$(STAMP) $@ flow/abf_lane/layout_picture.tcl

$(LANE_STAMPS)/views: FORCE
	@$(STAMP) $@ flow/abf_lane/view_constraints.py

$(LANE_STAMPS)/eco: FORCE
	@$(STAMP) $@ flow/abf_lane/eco.tcl scripts/extract_corner.tcl

$(LANE_RESULTS)/1_2_yosys.v: $(LANE_STAMPS)/yosys $(PLATFORM_DONE)
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) do-yosys-canonicalize do-yosys

# The constraints enter here, so that a change to them reruns no synthesis
$(LANE_RESULTS)/1_synth.odb: $(LANE_RESULTS)/1_2_yosys.v $(LANE_STAMPS)/synth
	cp $(PROJECT_ROOT)/flow/constraints/abf_lane.flow.sdc $(LANE_RESULTS)/1_2_yosys.sdc
	$(LANE_ORFS) do-1_synth

# Floorplan: size the core from the netlist, place SRAMs, pins and keep-outs,
# make every flop a scan flop, then build the grid.
$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/1_synth.odb $(LANE_STAMPS)/floorplan
	$(LANE_ORFS) clean_floorplan
	$(LANE_PYTHON) flow/abf_lane/floorplan.py size $(LANE_RESULTS)/1_synth.odb $(LANE_WORK)/floorplan_size.mk
	$(LANE_ORFS) do-2_1_floorplan
	$(LANE_PYTHON) flow/abf_lane/floorplan.py place $(LANE_RESULTS)/2_1_floorplan.odb $(LANE_RESULTS)/2_2_floorplan_macro.odb
	$(LANE_ORFS) do-2_3_floorplan_tapcell
	$(LANE_PYTHON) flow/abf_lane/scan.py swap $(LANE_RESULTS)/2_3_floorplan_tapcell.odb
	$(LANE_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Placement: the SRAM wrapper registers are held under their pins through
# global placement. Chains are stitched by location after it, ahead of repair,
# so that repair sees them.
$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb $(LANE_STAMPS)/place
	$(LANE_ORFS) clean_place
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop
	$(LANE_PYTHON) flow/abf_lane/floorplan.py registers $(LANE_RESULTS)/3_2_place_iop.odb $(LANE_RESULTS)/3_2_place_iop.odb
	$(LANE_ORFS) do-3_3_place_gp
	$(LANE_PYTHON) flow/abf_lane/floorplan.py release $(LANE_RESULTS)/3_3_place_gp.odb $(LANE_RESULTS)/3_3_place_gp.odb
	$(LANE_PYTHON) flow/abf_lane/scan.py stitch $(LANE_RESULTS)/3_3_place_gp.odb
	$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	DATABASE=$(LANE_RESULTS)/3_place.odb $(OPENROAD) -no_splash -exit scripts/connect_supplies.tcl

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb $(LANE_STAMPS)/cts
	$(LANE_ORFS) clean_cts
	$(LANE_ORFS) do-cts

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb $(LANE_STAMPS)/route
	$(LANE_ORFS) clean_route
	$(LANE_ORFS) do-5_1_grt

# After detailed routing the lane is repaired on extracted wires, and the
# nets that the repair touched are routed again. The cells that a repair adds
# are timed without wires until they are routed, which a second round would
# correct. That round stopped three times on DRT-0206 (a connectivity break
# on clknet_0_clk_core, a trunk net at twice the width), so only one round is
# run until the cause is found.
LANE_REPAIR_ROUNDS := 1
$(LANE_RESULTS)/5_2_route.odb: $(LANE_RESULTS)/5_1_grt.odb $(LANE_STAMPS)/route-repair
	$(LANE_ORFS) do-5_2_route
	for round in $(LANE_REPAIR_ROUNDS); do \
	  $(LANE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/abf_lane/route_parasitics.tcl \
	    RUN_LOG_NAME_STEM=5_2_route_parasitics_$$round && \
	  $(LANE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/abf_lane/route_repair.tcl \
	    RUN_LOG_NAME_STEM=5_2_route_repair_$$round || exit 1; \
	done
	$(LANE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/abf_lane/route_trunk.tcl RUN_LOG_NAME_STEM=5_2_route_trunk

# ECO: the routed lane is mended on each corner's parasitics, extracted and
# scaled as sign-off does it, and only the nets of resized cells are routed
# again. The stage keeps a stamp of its own, so a change to eco.tcl reruns
# only this stage, and its filled result stands in for the flow's fill step.
LANE_OBJECTS := $(LANE_WORK)/objects/ihp-sg13g2/abf_lane/base
$(LANE_RESULTS)/5_3_eco.odb: $(LANE_RESULTS)/5_2_route.odb $(LANE_STAMPS)/eco $(PLATFORM_DONE)
	mkdir -p $(LANE_LOGS)
	for corner in slow fast; do \
	  VIEW_ODB=$< VIEW_CORNER=$$corner VIEW_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    VIEW_SPEF=$(LANE_OBJECTS)/5_2_route_$$corner.spef \
	    $(OPENROAD) -no_splash -exit -threads $(LANE_THREADS) scripts/extract_corner.tcl \
	    > $(LANE_LOGS)/5_3_eco_extract_$$corner.log 2>&1 || exit 1; \
	done
	$(LANE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/abf_lane/eco.tcl RUN_LOG_NAME_STEM=5_3_eco

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_3_eco.odb
	cp $< $(LANE_RESULTS)/5_3_fillcell.odb
	$(LANE_ORFS) do-5_route do-5_route.sdc

$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/5_route.odb
	$(LANE_ORFS) do-finish

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.odb
	$(LANE_ORFS) do-gds

$(LANE_PICTURE): $(LANE_RESULTS)/6_final.odb $(LANE_STAMPS)/picture
	LANE_ODB=$< LANE_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/abf_lane/layout_picture.tcl

# VIEWS
# Each corner's timing view is written in an ORFS session of its own, on a
# copy of the final lane: with several corners loaded, the fast view would
# take the slow clock-to-output. The copy's constraints drive the clock port
# ideally and carry the corner's own aging derate (view_constraints.py).
LANE_VIEWS := $(LANE_WORK)/views
LANE_VIEW_CORNERS := slow typ fast
LANE_VIEW_FILES := $(LANE_VIEWS)/abf_lane.lef $(LANE_VIEWS)/abf_lane.gds \
  $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_VIEWS)/abf_lane_$(corner).lib)

.PHONY: lane-views
lane-views: $(LANE_VIEW_FILES)

$(LANE_VIEWS)/abf_lane_%.lib: $(LANE_RESULTS)/6_final.odb $(LANE_STAMPS)/views
	rm -rf $(LANE_VIEWS)/$*
	mkdir -p $(LANE_VIEWS)/$*/results/ihp-sg13g2/abf_lane/base
	cp $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef $(LANE_VIEWS)/$*/results/ihp-sg13g2/abf_lane/base/
	$(PYTHON) flow/abf_lane/view_constraints.py --corner $* $(LANE_RESULTS)/6_final.sdc \
	  $(LANE_VIEWS)/$*/results/ihp-sg13g2/abf_lane/base/6_final.sdc
	$(LANE_ORFS) WORK_HOME=$(LANE_VIEWS)/$* CORNERS=$* do-generate_abstract
	cp $(LANE_VIEWS)/$*/results/ihp-sg13g2/abf_lane/base/abf_lane_$*.lib $@

$(LANE_VIEWS)/abf_lane.lef: $(LANE_VIEWS)/abf_lane_slow.lib
	cp $(LANE_VIEWS)/slow/results/ihp-sg13g2/abf_lane/base/abf_lane.lef $@

$(LANE_VIEWS)/abf_lane.gds: $(LANE_RESULTS)/6_final.gds
	mkdir -p $(LANE_VIEWS)
	cp $< $@

# CHECKS
.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: $(LANE_RESULTS)/3_place.odb
	$(LANE_PYTHON) scripts/check_floorplan.py --lane $(LANE_RESULTS)/3_place.odb \
	  --lane-floorplan $(LANE_RESULTS)/2_1_floorplan.odb --lane-config $(LANE_CONFIG)

# The check must refuse a placed lane with a rotated SRAM, a clock gate whose
# test enable is off scan_en, a plain flop and a pin on the wrong edge.
check-floorplan-selftest: $(LANE_RESULTS)/3_place.odb
	$(LANE_PYTHON) scripts/check_floorplan.py --break $(LANE_RESULTS)/3_place.odb $(LANE_WORK)/broken.odb
	if $(LANE_PYTHON) scripts/check_floorplan.py --lane $(LANE_WORK)/broken.odb \
	     --lane-floorplan $(LANE_RESULTS)/2_1_floorplan.odb --lane-config $(LANE_CONFIG); then \
	  echo "check-floorplan-selftest: the broken lane passed"; exit 1; \
	else \
	  echo "check-floorplan-selftest: the broken lane failed, as it must"; \
	fi

# Own checks on the routed lane: clock slew at every tree pin for each corner
# and mode, skew and insertion, the trunk's layers and widths, and the aging
# derate in each mode's constraints.
LANE_FINAL := $(LANE_RESULTS)/6_final.odb
LANE_SPEF := $(LANE_RESULTS)/6_final.spef
LANE_MODES := func shift
LANE_CHECK = $(OPENROAD) -no_splash -exit -python
LANE_TIMING_ARGS = --platform $(PLATFORM_DIR) --odb $(LANE_FINAL) --spef $(LANE_SPEF)

.PHONY: lane-checks lane-checks-selftest
lane-checks: $(LANE_FINAL)
	status=0; \
	for mode in $(LANE_MODES); do \
	  sdc=flow/constraints/abf_lane.$$mode.sdc; \
	  for corner in slow fast; do \
	    $(LANE_CHECK) scripts/check_clock_transition.py $(LANE_TIMING_ARGS) --corner $$corner --sdc $$sdc || status=1; \
	  done; \
	  $(LANE_CHECK) scripts/check_clock_skew.py $(LANE_TIMING_ARGS) --corner slow --sdc $$sdc || status=1; \
	  $(LANE_CHECK) scripts/check_aging_derate.py --platform $(PLATFORM_DIR) --odb $(LANE_FINAL) --sdc $$sdc || status=1; \
	done; \
	$(LANE_CHECK) scripts/check_clock_trunk.py $(LANE_FINAL) || status=1; \
	exit $$status

# Each check must refuse a deliberately broken input: a weakened clock
# buffer, a leaf buffer turned delay cell, a trunk rule at minimum width and
# constraints without the aging derate.
LANE_BROKEN := $(LANE_WORK)/broken
lane-checks-selftest: $(LANE_FINAL)
	mkdir -p $(LANE_BROKEN)
	$(LANE_CHECK) scripts/check_clock_transition.py $(LANE_TIMING_ARGS) --sdc flow/constraints/abf_lane.func.sdc \
	  --break $(LANE_BROKEN)/transition.odb
	$(LANE_CHECK) scripts/check_clock_skew.py $(LANE_TIMING_ARGS) --sdc flow/constraints/abf_lane.func.sdc \
	  --break $(LANE_BROKEN)/skew.odb
	$(LANE_CHECK) scripts/check_clock_trunk.py $(LANE_FINAL) --break $(LANE_BROKEN)/trunk.odb
	$(LANE_CHECK) scripts/check_aging_derate.py --platform $(PLATFORM_DIR) --odb $(LANE_FINAL) \
	  --sdc flow/constraints/abf_lane.func.sdc --break $(LANE_BROKEN)/abf_lane.func.sdc
	status=0; \
	expect_failure() { \
	  check=$$1; shift; \
	  if "$$@"; then echo "lane-checks-selftest: $$check passed a broken input"; status=1; \
	  else echo "lane-checks-selftest: $$check failed on its broken input, as it must"; fi; \
	}; \
	expect_failure transition $(LANE_CHECK) scripts/check_clock_transition.py --platform $(PLATFORM_DIR) \
	  --odb $(LANE_BROKEN)/transition.odb --spef $(LANE_SPEF) --sdc flow/constraints/abf_lane.func.sdc; \
	expect_failure skew $(LANE_CHECK) scripts/check_clock_skew.py --platform $(PLATFORM_DIR) \
	  --odb $(LANE_BROKEN)/skew.odb --spef $(LANE_SPEF) --sdc flow/constraints/abf_lane.func.sdc; \
	expect_failure trunk $(LANE_CHECK) scripts/check_clock_trunk.py $(LANE_BROKEN)/trunk.odb; \
	expect_failure derate $(LANE_CHECK) scripts/check_aging_derate.py --platform $(PLATFORM_DIR) \
	  --odb $(LANE_FINAL) --sdc $(LANE_BROKEN)/abf_lane.func.sdc; \
	exit $$status

# TOP
-include flow/abf_top/top.mk

# OWN CHECKS AND CI
include flow/checks.mk
include flow/ci.mk
include flow/views.mk
