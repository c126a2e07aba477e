export DESIGN_NAME = abf_top
export DESIGN_NICKNAME = abf_top
export PLATFORM = ihp-sg13g2

export TOP_HOOKS = $(PROJECT_ROOT)/flow/abf_top
export NUM_CORES = 6

# SOURCES
# The lanes are hardened blocks, so their RTL stays out of synthesis and the
# Liberty views below stand for them.
export VERILOG_FILES = $(TOP_SOURCES)
export VERILOG_TOP_PARAMS = SOLVER_MACS 2
export SDC_FILE = $(TOP_SDC)
export TOP_SDC_PATH = $(TOP_SDC)
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/flow/constraints

# MACROS
SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) \
                         $(LANE_VIEWS)/abf_lane.lef
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
                              $(LANE_VIEWS)/abf_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
                              $(LANE_VIEWS)/abf_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
                             $(LANE_VIEWS)/abf_lane_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds) \
                        $(wildcard $(LANE_VIEWS)/abf_lane.gds)

# CORNERS
# Synthesis maps against the slow corner, and every later stage repairs both.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth/synth.tcl
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7272
export CLOCK_GATE_MIN_REGISTERS = 8
export POST_SYNTH_TCL = $(PROJECT_ROOT)/flow/synth/join_test_enable.tcl

# FLOORPLAN
# Die and core come from floorplan.py, which sizes the die from the lane.
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(TOP_HOOKS)/make_tracks.tcl
export FASTROUTE_TCL = $(TOP_HOOKS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(TOP_HOOKS)/scan_replace.tcl
export PDN_TCL = $(TOP_HOOKS)/pdn.tcl

# ROUTING LAYERS
# Placement reads them too, so they stay with the stages that every later
# stage depends on.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# STAGE SETTINGS
# Each stage's settings are in a file of their own, which that stage's stamp
# hashes, so that a tree or routing setting does not synthesize the top again.
include $(TOP_HOOKS)/place.mk
include $(TOP_HOOKS)/cts.mk
include $(TOP_HOOKS)/route.mk
