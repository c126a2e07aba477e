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
LANE_SOURCES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
LANE_CONFIG := flow/abf_lane/config.mk
LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/$(LANE_CONFIG) FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(LANE_WORK) PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_ROOT=$(PROJECT_ROOT) \
  LANE_SOURCES="$(LANE_SOURCES)"
LANE_PYTHON = $(OPENROAD) -no_splash -exit -python -threads 8

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final
lane-synth: $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_place.odb
lane-cts: $(LANE_RESULTS)/4_cts.odb
lane-grt: $(LANE_RESULTS)/5_1_grt.odb
lane-route: $(LANE_RESULTS)/5_route.odb
lane-final: $(LANE_RESULTS)/6_final.odb

# Each stage is stamped with the content of its committed inputs
$(LANE_STAMPS)/yosys: FORCE
	@$(STAMP) $@ $(LANE_SOURCES) $(LANE_CONFIG) flow/synth/synth.tcl --value "$(LANE_SOURCES)"

$(LANE_STAMPS)/synth: FORCE
	@$(STAMP) $@ flow/synth/join_test_enable.tcl $(wildcard flow/constraints/abf_lane.*.sdc)

$(LANE_STAMPS)/floorplan: FORCE
	@$(STAMP) $@ $(LANE_CONFIG) flow/abf_lane/floorplan.py flow/abf_lane/scan.py \
	  flow/abf_lane/make_tracks.tcl flow/abf_lane/fastroute.tcl flow/abf_lane/pdn.tcl

$(LANE_STAMPS)/place: FORCE
	@$(STAMP) $@ $(LANE_CONFIG) flow/abf_lane/scan.py

$(LANE_STAMPS)/cts: FORCE
	@$(STAMP) $@ $(LANE_CONFIG) flow/abf_lane/post_cts.tcl

$(LANE_STAMPS)/route: FORCE
	@$(STAMP) $@ $(LANE_CONFIG) flow/abf_lane/pre_global_route.tcl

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

# Placement: chains are stitched by location after global placement, ahead of
# repair, so that repair sees them.
$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb $(LANE_STAMPS)/place
	$(LANE_ORFS) clean_place
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(LANE_PYTHON) flow/abf_lane/scan.py stitch $(LANE_RESULTS)/3_3_place_gp.odb
	$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb $(LANE_STAMPS)/cts
	$(LANE_ORFS) clean_cts
	$(LANE_ORFS) do-cts

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb $(LANE_STAMPS)/route
	$(LANE_ORFS) do-5_1_grt

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb
	$(LANE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/5_route.odb
	$(LANE_ORFS) do-finish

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

# TOP
-include flow/abf_top/top.mk
