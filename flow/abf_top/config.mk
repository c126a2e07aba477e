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

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_HOOKS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(TOP_HOOKS)/post_resize.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_HOOKS)/pins.tcl
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3

# CLOCK TREE
# The fanout limit of 8 binds the tree too, and only the mid-sized buffers
# are offered, as in the lane. The lanes' clock pins are sinks whose insertion
# delay the tree builder reads from the lane's timing views.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_HOOKS)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_HOOKS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export SKIP_REPORT_METRICS = 1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/post_global_route.tcl

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
