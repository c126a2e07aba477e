TOP_WORK ?= $(BUILD)/flow-top
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/abf_top/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_SOURCES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
               $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
TOP_SDC ?= $(PROJECT_ROOT)/flow/constraints/abf_top.flow.sdc
TOP_CONFIG := flow/abf_top/config.mk
TOP_FLOORPLAN_FILES := flow/abf_top/floorplan.py flow/abf_top/scan_replace.tcl \
  flow/abf_top/make_tracks.tcl flow/abf_top/fastroute.tcl flow/abf_top/pdn.tcl

# LANE ABSTRACT
# The top reads the lane as a LEF and one Liberty view per corner. Each view is
# written in an ORFS session of its own, because with several corners loaded
# the fast view takes the slow corner's clock-to-output. The top's own build
# uses the routed lane's views (lane-views). CI synthesizes the top early
# against an abstract of the placed lane, written here on a copy of the lane's
# database, so the lane's own build folder is only read.
TOP_LANE_SOURCE ?= 3_place
TOP_LANE_WORK := $(TOP_WORK)/lane
TOP_LANE_EARLY := $(TOP_LANE_WORK)/results/ihp-sg13g2/abf_lane/base
TOP_LANE_VIEWS ?= $(LANE_VIEWS)
TOP_LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/$(LANE_CONFIG) FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(TOP_LANE_WORK) PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_ROOT=$(PROJECT_ROOT) \
  LANE_SOURCES="$(LANE_SOURCES)" ABSTRACT_SOURCE=$(TOP_LANE_SOURCE)

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/$(TOP_CONFIG) FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(TOP_WORK) PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_ROOT=$(PROJECT_ROOT) \
  TOP_SOURCES="$(TOP_SOURCES)" TOP_SDC=$(TOP_SDC) LANE_VIEWS=$(TOP_LANE_VIEWS)
TOP_PYTHON = $(OPENROAD) -no_splash -exit -python -threads 6

.PHONY: top-lane-abstract top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-size top-hold top-electrical top-trunk top-final
TOP_PICTURE := $(TOP_WORK)/reports/ihp-sg13g2/abf_top/base/abf_top_layout.png
top-lane-abstract: $(TOP_LANE_EARLY)/abf_lane.lef
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_2_route.odb
top-eco: $(TOP_RESULTS)/5_3_eco.odb
top-size: $(TOP_RESULTS)/5_4_size.odb
top-hold: $(TOP_RESULTS)/5_5_hold.odb
top-electrical: $(TOP_RESULTS)/5_6_electrical.odb
top-trunk: $(TOP_RESULTS)/5_7_trunk.odb
top-final: $(TOP_RESULTS)/6_final.gds $(TOP_PICTURE)

# Each stage is stamped with the content of its inputs. The common settings
# (config.mk) enter at synthesis, and each later stage's own settings file
# at that stage; a changed stage remakes the stages after it by date.
$(TOP_STAMPS)/lane: FORCE
	@$(STAMP) $@ $(LANE_RESULTS)/$(TOP_LANE_SOURCE).odb $(LANE_RESULTS)/$(TOP_LANE_SOURCE).sdc \
	  $(LANE_CONFIG) --value $(TOP_LANE_SOURCE)

$(TOP_STAMPS)/synth: FORCE
	@$(STAMP) $@ $(TOP_SOURCES) $(TOP_CONFIG) $(TOP_SDC) flow/synth/synth.tcl \
	  flow/synth/join_test_enable.tcl

$(TOP_STAMPS)/floorplan: FORCE
	@$(STAMP) $@ $(TOP_CONFIG) $(TOP_FLOORPLAN_FILES)

$(TOP_STAMPS)/place: FORCE
	@$(STAMP) $@ flow/abf_top/place.mk flow/abf_top/scan_stitch.tcl flow/abf_top/pins.tcl flow/abf_top/post_resize.tcl \
	  flow/abf_top/floorplan.py flow/abf_top/link_repeaters.py scripts/connect_supplies.tcl

# The lane's LEF enters the top's database at synthesis (1_synth.odb), and
# the database keeps that abstract through every later stage, so its
# obstructions decide routing as much as its pins decide placement. A lane
# whose LEF changes in any way therefore builds the top again from synthesis.
# Its timing views enter at the tree.
$(TOP_STAMPS)/lane-lef: FORCE | $(TOP_LANE_VIEWS)/abf_lane.lef
	@mkdir -p $(TOP_STAMPS)
	@$(STAMP) $@ $(TOP_LANE_VIEWS)/abf_lane.lef

# The tree stage reads the mode's constraints again, so a change to them
# re-times the top from the tree onward.
$(TOP_STAMPS)/cts: FORCE
	@$(STAMP) $@ flow/abf_top/cts.mk $(TOP_SDC) flow/constraints/abf_top.func.sdc flow/abf_top/pre_cts.tcl flow/abf_top/post_cts.tcl \
	  flow/abf_top/eco_nets.tcl flow/abf_top/legalize.tcl flow/abf_top/rebuffer_chains.tcl \
	  $(foreach corner,slow typ fast,$(TOP_LANE_VIEWS)/abf_lane_$(corner).lib)

$(TOP_STAMPS)/route: FORCE
	@$(STAMP) $@ flow/abf_top/route.mk flow/abf_top/pre_global_route.tcl flow/abf_top/post_global_route.tcl \
	  flow/abf_top/route_layers.tcl

$(TOP_STAMPS)/route-repair: FORCE
	@$(STAMP) $@ flow/abf_top/route_parasitics.tcl flow/abf_top/route_repair.tcl flow/abf_top/route_layers.tcl \
	  flow/abf_top/eco_nets.tcl scripts/extract_corner.tcl

$(TOP_STAMPS)/eco: FORCE
	@$(STAMP) $@ flow/abf_top/route_parasitics.tcl flow/abf_top/eco.tcl flow/abf_top/route_layers.tcl \
	  flow/abf_top/eco_nets.tcl flow/abf_top/legalize.tcl scripts/extract_corner.tcl

$(TOP_STAMPS)/size: FORCE
	@$(STAMP) $@ flow/abf_top/route_parasitics.tcl flow/abf_top/size.tcl flow/abf_top/clock_eco.tcl \
	  flow/abf_top/route_layers.tcl flow/abf_top/eco_nets.tcl flow/abf_top/legalize.tcl scripts/extract_corner.tcl \
	  flow/constraints/abf_top.shift.sdc

$(TOP_STAMPS)/hold: FORCE
	@$(STAMP) $@ flow/abf_top/route_parasitics.tcl flow/abf_top/hold.tcl flow/abf_top/skew.tcl \
	  flow/abf_top/route_layers.tcl flow/abf_top/eco_nets.tcl flow/abf_top/legalize.tcl scripts/extract_corner.tcl

$(TOP_STAMPS)/electrical: FORCE
	@$(STAMP) $@ flow/abf_top/route_parasitics.tcl flow/abf_top/electrical.tcl flow/abf_top/route_layers.tcl \
	  flow/abf_top/eco_nets.tcl flow/abf_top/legalize.tcl scripts/extract_corner.tcl

$(TOP_STAMPS)/trunk: FORCE
	@$(STAMP) $@ flow/abf_top/route_trunk.tcl flow/abf_top/route_layers.tcl

# The clock port's driving cell would enter every arc of the views, so the copy
# of the lane's constraints drives clk_core ideally.
$(TOP_LANE_EARLY)/abf_lane.lef: $(TOP_STAMPS)/lane $(PLATFORM_DONE)
	rm -rf $(TOP_LANE_EARLY)
	mkdir -p $(TOP_LANE_EARLY)
	cp $(LANE_RESULTS)/$(TOP_LANE_SOURCE).odb $(TOP_LANE_EARLY)/
	cp $(LANE_RESULTS)/$(TOP_LANE_SOURCE).sdc $(TOP_LANE_EARLY)/
	echo "set_drive 0 [get_ports clk_core]" >> $(TOP_LANE_EARLY)/$(TOP_LANE_SOURCE).sdc
	for corner in slow fast typ; do \
	  $(TOP_LANE_ORFS) CORNERS=$$corner do-generate_abstract; \
	done

# Sign-off reads the lane's views from one place, a copy of those that the
# top was last built with.
TOP_LANE_COPY := $(BUILD)/top-lane-views
define copy_lane_views
	rm -rf $(TOP_LANE_COPY)
	mkdir -p $(TOP_LANE_COPY)
	cp $(TOP_LANE_VIEWS)/abf_lane.lef $(TOP_LANE_VIEWS)/abf_lane_*.lib $(wildcard $(TOP_LANE_VIEWS)/abf_lane.gds) $(TOP_LANE_COPY)/
endef

# Synthesis reads the lane's view at every corner, so the routed lane's views
# are all made first. The early abstract's rule writes its views together.
TOP_LANE_FILES := $(if $(filter $(LANE_VIEWS),$(TOP_LANE_VIEWS)),$(LANE_VIEW_FILES),$(TOP_LANE_VIEWS)/abf_lane.lef)
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth $(TOP_STAMPS)/lane-lef $(PLATFORM_DONE) | $(TOP_LANE_FILES)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(copy_lane_views)

# Floorplan: size the die from the lane, swap the top's flops for scan flops,
# place lanes, SRAMs and keep-outs, then build the grid.
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan
	$(TOP_ORFS) clean_floorplan
	$(TOP_PYTHON) flow/abf_top/floorplan.py size --input $(TOP_RESULTS)/1_synth.odb \
	  --out $(TOP_RESULTS)/floorplan_size.txt
	$(TOP_ORFS) DIE_AREA="$$(cat $(TOP_RESULTS)/floorplan_size.txt)" \
	  CORE_AREA="$$(cat $(TOP_RESULTS)/floorplan_size.txt)" do-2_1_floorplan
	$(TOP_PYTHON) flow/abf_top/floorplan.py place --input $(TOP_RESULTS)/2_1_floorplan.odb \
	  --output $(TOP_RESULTS)/2_2_floorplan_macro.odb
	$(TOP_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(TOP_PYTHON) flow/abf_top/floorplan.py dead-ends --input $(TOP_RESULTS)/2_floorplan.odb \
	  --output $(TOP_RESULTS)/2_floorplan.odb

# Placement: the chains are stitched after global placement without pins, and
# the pins are placed on their edges before the full global placement. The
# SRAM read registers are held beside their pins through it, and the link
# nets get their repeaters after it, ahead of repair.
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop
	$(TOP_PYTHON) flow/abf_top/floorplan.py registers --input $(TOP_RESULTS)/3_2_place_iop.odb \
	  --output $(TOP_RESULTS)/3_2_place_iop.odb
	$(TOP_ORFS) do-3_3_place_gp
	$(TOP_PYTHON) flow/abf_top/floorplan.py release --input $(TOP_RESULTS)/3_3_place_gp.odb \
	  --output $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_PYTHON) flow/abf_top/link_repeaters.py --input $(TOP_RESULTS)/3_3_place_gp.odb \
	  --output $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	DATABASE=$(TOP_RESULTS)/3_place.odb $(OPENROAD) -no_splash -exit scripts/connect_supplies.tcl

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) do-cts
	$(copy_lane_views)

# Pin access and detailed routing take most of the top's run and spread well
# over threads, so these stages run on 12, a fixed count so that they repeat.
TOP_ROUTE_CORES := 12

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/route
	$(TOP_ORFS) clean_route
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-5_1_grt

# After detailed routing the top is repaired on extracted wires, and the nets
# that the repair touched are routed again. Each reroute in the crowded spine
# lengthens nets again: at b3b019a the first round ended at -0.772 ns and its
# reroute left -2.27 ns for the second. One round is run here, and the ECO
# stage mends what its reroute leaves. The detailed route is a target of its
# own, so that a stopped or changed repair starts again from it, and each
# round keeps a copy under its own name.
TOP_REPAIR_ROUNDS := 1
$(TOP_RESULTS)/5_2_route_detailed.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route
	mv $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_detailed.odb

$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_2_route_detailed.odb $(TOP_STAMPS)/route-repair
	cp $(TOP_RESULTS)/5_2_route_detailed.odb $(TOP_RESULTS)/5_2_route.odb
	for round in $(TOP_REPAIR_ROUNDS); do \
	  PARASITICS_DATABASE=5_2_route.odb $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/abf_top/route_parasitics.tcl RUN_LOG_NAME_STEM=5_2_route_parasitics_$$round && \
	  $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/abf_top/route_repair.tcl RUN_LOG_NAME_STEM=5_2_route_repair_$$round && \
	  cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_round$$round.odb || exit 1; \
	done

# ECO: what the repair leaves of slew, capacitance, fanout, hold and setup is
# mended on a copy of the repaired database, which keeps its own stamp, so a
# change to the ECO script reruns only this stage. The filled result stands
# in for the flow's fill step.
# One round, for the reason given at the repair rounds above
TOP_ECO_ROUNDS := 1
$(TOP_RESULTS)/5_3_eco.odb: $(TOP_RESULTS)/5_2_route.odb $(TOP_STAMPS)/eco
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_3_eco.tmp.odb
	for round in $(TOP_ECO_ROUNDS); do \
	  PARASITICS_DATABASE=5_3_eco.tmp.odb $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/abf_top/route_parasitics.tcl RUN_LOG_NAME_STEM=5_3_eco_parasitics_$$round && \
	  ECO_DATABASE=5_3_eco.tmp.odb $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/abf_top/eco.tcl RUN_LOG_NAME_STEM=5_3_eco_$$round || exit 1; \
	done
	mv $(TOP_RESULTS)/5_3_eco.tmp.odb $(TOP_RESULTS)/5_3_eco.odb

# SIZING: the last round only resizes cells, on the ECO's routed and
# extracted database, in the functional mode and then in the shift mode
# (size.tcl), and moves or splits the clock tree's far branches (clock_eco.tcl).
$(TOP_RESULTS)/5_4_size.odb: $(TOP_RESULTS)/5_3_eco.odb $(TOP_STAMPS)/size
	cp $(TOP_RESULTS)/5_3_eco.odb $(TOP_RESULTS)/5_4_size.tmp.odb
	PARASITICS_DATABASE=5_4_size.tmp.odb $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/abf_top/route_parasitics.tcl RUN_LOG_NAME_STEM=5_4_size_parasitics
	for mode in func shift; do \
	  SIZE_DATABASE=5_4_size.tmp.odb SIZE_MODE=$$mode $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/abf_top/size.tcl RUN_LOG_NAME_STEM=5_4_size_$$mode || exit 1; \
	done
	mv $(TOP_RESULTS)/5_4_size.tmp.odb $(TOP_RESULTS)/5_4_size.odb

# HOLD: the sizing stage's reroute changes wires, so the capturing registers
# of the worst setup paths are clocked later where their other paths leave
# room (skew.tcl), and hold is mended last on its extracted result
# (hold.tcl).
$(TOP_RESULTS)/5_5_hold.odb: $(TOP_RESULTS)/5_4_size.odb $(TOP_STAMPS)/hold
	cp $(TOP_RESULTS)/5_4_size.odb $(TOP_RESULTS)/5_5_hold.tmp.odb
	PARASITICS_DATABASE=5_5_hold.tmp.odb $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/abf_top/route_parasitics.tcl RUN_LOG_NAME_STEM=5_5_hold_parasitics
	HOLD_DATABASE=5_5_hold.tmp.odb $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/abf_top/hold.tcl RUN_LOG_NAME_STEM=5_5_hold
	mv $(TOP_RESULTS)/5_5_hold.tmp.odb $(TOP_RESULTS)/5_5_hold.odb

# ELECTRICAL: the hold stage's reroute changes wires too, so slew and
# capacitance are mended once more on its extracted result, with a margin
# on every limit (electrical.tcl).
$(TOP_RESULTS)/5_6_electrical.odb: $(TOP_RESULTS)/5_5_hold.odb $(TOP_STAMPS)/electrical
	cp $(TOP_RESULTS)/5_5_hold.odb $(TOP_RESULTS)/5_6_electrical.tmp.odb
	PARASITICS_DATABASE=5_6_electrical.tmp.odb $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/abf_top/route_parasitics.tcl RUN_LOG_NAME_STEM=5_6_electrical_parasitics
	ELECTRICAL_DATABASE=5_6_electrical.tmp.odb $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/abf_top/electrical.tcl RUN_LOG_NAME_STEM=5_6_electrical
	mv $(TOP_RESULTS)/5_6_electrical.tmp.odb $(TOP_RESULTS)/5_6_electrical.odb

# TRUNK: the trunk nets take their rule back and are routed again on their
# own, on Metal4 and Metal5 (route_trunk.tcl), once every other net has its
# last wire.
$(TOP_RESULTS)/5_7_trunk.odb: $(TOP_RESULTS)/5_6_electrical.odb $(TOP_STAMPS)/trunk
	cp $(TOP_RESULTS)/5_6_electrical.odb $(TOP_RESULTS)/5_7_trunk.tmp.odb
	TRUNK_DATABASE=5_7_trunk.tmp.odb $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/abf_top/route_trunk.tcl RUN_LOG_NAME_STEM=5_7_trunk
	mv $(TOP_RESULTS)/5_7_trunk.tmp.odb $(TOP_RESULTS)/5_7_trunk.odb

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_7_trunk.odb
	cp $(TOP_RESULTS)/5_7_trunk.odb $(TOP_RESULTS)/5_3_fillcell.odb
	$(TOP_ORFS) do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-finish

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb
	$(TOP_ORFS) do-gds

$(TOP_STAMPS)/picture: FORCE
	@$(STAMP) $@ flow/abf_top/layout_picture.tcl

$(TOP_PICTURE): $(TOP_RESULTS)/6_final.odb $(TOP_STAMPS)/picture
	TOP_ODB=$< TOP_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/abf_top/layout_picture.tcl
