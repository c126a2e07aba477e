# END-OF-LIFE TIMING
# Both modes of each level and of the flat design: setup and hold at the
# slow corner with the aging derate and without it, and hold at the fast
# corner. Each run writes its tables to build/end-of-life/NAME.txt and its
# paths beside them. Each run holds two timer sessions at once.
EOL_WORK := $(BUILD)/end-of-life
EOL_RUN = $(PYTHON) scripts/end_of_life.py --platform $(PLATFORM_DIR) --jobs 2 --threads 4

.PHONY: end-of-life end-of-life-lane end-of-life-top end-of-life-flat
end-of-life: end-of-life-lane end-of-life-top end-of-life-flat

end-of-life-lane: $(LANE_RESULTS)/6_final.odb $(PLATFORM_DONE)
	$(EOL_RUN) --design abf_lane --odb $(LANE_RESULTS)/6_final.odb --spef $(LANE_RESULTS)/6_final.spef \
	  --work $(EOL_WORK)/abf_lane --summary $(EOL_WORK)/abf_lane.txt

# The top times its lanes by the Liberty views that it was built with
end-of-life-top: $(TOP_RESULTS)/6_final.odb $(PLATFORM_DONE)
	$(EOL_RUN) --design abf_top --odb $(TOP_RESULTS)/6_final.odb --spef $(TOP_RESULTS)/6_final.spef \
	  --views $(TOP_LANE_COPY) --work $(EOL_WORK)/abf_top --summary $(EOL_WORK)/abf_top.txt

# The lanes' parasitics are joined to the top's as in the flat timing check
end-of-life-flat: $(TOP_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.odb $(PLATFORM_DONE)
	$(EOL_RUN) --design flat --top-odb $(TOP_RESULTS)/6_final.odb --top-spef $(TOP_RESULTS)/6_final.spef \
	  --lane-odb $(LANE_RESULTS)/6_final.odb --lane-spef $(LANE_RESULTS)/6_final.spef \
	  --work $(EOL_WORK)/flat --summary $(EOL_WORK)/flat.txt

# HAND-OFF VIEWS
# Each level's views are written from its final database to
# build/views/NAME/. Every extraction and every Liberty view runs in an
# OpenROAD session of its own.
VIEWS_DIR := $(BUILD)/views
VIEW_LOGS := $(VIEWS_DIR)/logs
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_SESSION = $(OPENROAD) -no_splash -exit -threads 4
VIEW_SLOW_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_*_slow_1p08V_125C.lib

.PHONY: views views-lane views-top
views: views-lane views-top

# Netlist, SPEF of each corner and SDC of each mode, for level $(1) built in
# $(2). The SDC is written at the slow corner, and $(3) adds the Liberty
# views of the level's own hardened blocks.
# The scripts and constraints enter by their content (stamp.py), like every
# stage's inputs.
$(BUILD)/stamps/view-scripts: FORCE
	@$(STAMP) $@ scripts/write_netlist.tcl scripts/extract_corner.tcl scripts/write_mode_sdc.tcl \
	  flow/abf_lane/view_constraints.py

$(BUILD)/stamps/view-constraints: FORCE
	@$(STAMP) $@ $(wildcard flow/constraints/*.sdc)

define level_views
$(VIEWS_DIR)/$(1)/$(1).v: $(2)/6_final.odb $(BUILD)/stamps/view-scripts
	mkdir -p $$(@D) $(VIEW_LOGS)
	VIEW_ODB=$(2)/6_final.odb VIEW_NETLIST=$$@ \
	  $(VIEW_SESSION) scripts/write_netlist.tcl > $(VIEW_LOGS)/$$(@F).log 2>&1

$(VIEWS_DIR)/$(1)/$(1)_%.spef: $(2)/6_final.odb $(BUILD)/stamps/view-scripts $(PLATFORM_DONE)
	mkdir -p $$(@D) $(VIEW_LOGS)
	VIEW_ODB=$(2)/6_final.odb VIEW_CORNER=$$* VIEW_RULES=$(PLATFORM_DIR)/rcx_patterns.rules VIEW_SPEF=$$@ \
	  $(VIEW_SESSION) scripts/extract_corner.tcl > $(VIEW_LOGS)/$$(@F).log 2>&1

$(VIEWS_DIR)/$(1)/$(1).%.sdc: $(BUILD)/stamps/view-constraints $(VIEWS_DIR)/$(1)/$(1)_slow.spef $(BUILD)/stamps/view-scripts
	VIEW_LIBERTY="$(VIEW_SLOW_LIBERTY) $(3)" VIEW_ODB=$(2)/6_final.odb VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(1)_slow.spef \
	  VIEW_SDC=flow/constraints/$(1).$$*.sdc VIEW_MODE=$$* VIEW_OUT=$$@ \
	  $(VIEW_SESSION) scripts/write_mode_sdc.tcl > $(VIEW_LOGS)/$$(@F).log 2>&1

$(VIEWS_DIR)/$(1)/$(1).gds: $(2)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@
endef

LEVEL_VIEW_FILES = $(foreach view,.gds .lef .v $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef) \
  $(VIEW_MODES:%=.%.sdc),$(VIEWS_DIR)/$(1)/$(1)$(view))

# LANE VIEWS
# LEF and Liberty are those of lane-views, which the top is built with
$(eval $(call level_views,abf_lane,$(LANE_RESULTS)))

views-lane: $(call LEVEL_VIEW_FILES,abf_lane)

$(VIEWS_DIR)/abf_lane/abf_lane_%.lib: $(LANE_VIEWS)/abf_lane_%.lib
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/abf_lane/abf_lane.lef: $(LANE_VIEWS)/abf_lane.lef
	mkdir -p $(@D)
	cp $< $@

# TOP VIEWS
# As for the lane, each corner's Liberty view is written in an ORFS session
# of its own on a copy of the final top, whose clock ports are driven
# ideally and whose late cell derate is the corner's own.
TOP_VIEWS := $(TOP_WORK)/views
TOP_VIEW_CLOCKS := clk_core clk_fabric clk_reg
.SECONDARY: $(VIEW_CORNERS:%=$(TOP_VIEWS)/abf_top_%.lib)

$(eval $(call level_views,abf_top,$(TOP_RESULTS),$(TOP_LANE_COPY)/abf_lane_slow.lib))

views-top: $(call LEVEL_VIEW_FILES,abf_top)

$(TOP_VIEWS)/abf_top_%.lib: $(TOP_RESULTS)/6_final.odb $(BUILD)/stamps/view-scripts
	rm -rf $(TOP_VIEWS)/$*
	mkdir -p $(TOP_VIEWS)/$*/results/ihp-sg13g2/abf_top/base
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.sdc \
	  $(TOP_VIEWS)/$*/results/ihp-sg13g2/abf_top/base/
	for clock in $(TOP_VIEW_CLOCKS); do \
	  $(PYTHON) flow/abf_lane/view_constraints.py --corner $* --clock-port $$clock \
	    $(TOP_VIEWS)/$*/results/ihp-sg13g2/abf_top/base/6_final.sdc \
	    $(TOP_VIEWS)/$*/results/ihp-sg13g2/abf_top/base/6_final.sdc || exit 1; \
	done
	$(TOP_ORFS) WORK_HOME=$(TOP_VIEWS)/$* CORNERS=$* do-generate_abstract
	cp $(TOP_VIEWS)/$*/results/ihp-sg13g2/abf_top/base/abf_top_$*.lib $@

$(VIEWS_DIR)/abf_top/abf_top_%.lib: $(TOP_VIEWS)/abf_top_%.lib
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/abf_top/abf_top.lef: $(TOP_VIEWS)/abf_top_slow.lib
	mkdir -p $(@D)
	cp $(TOP_VIEWS)/slow/results/ihp-sg13g2/abf_top/base/abf_top.lef $@
