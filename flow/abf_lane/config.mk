# DESIGN
export DESIGN_NAME = abf_lane
export DESIGN_NICKNAME = abf_lane
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(LANE_SOURCES)
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/abf_lane.flow.sdc
export LANE_SDC = $(PROJECT_ROOT)/flow/constraints/abf_lane.flow.sdc
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/flow/constraints
export LANE_HOOKS = $(PROJECT_ROOT)/flow/abf_lane
export NUM_CORES = 8

# MACROS AND CORNERS
SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/gds/$(m).gds)
export CORNERS = slow fast
# Synthesis maps against the slow corner, where setup is closed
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
# Die and core come from floorplan.py, which sizes the lane from the netlist.
-include $(WORK_HOME)/floorplan_size.mk
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(LANE_HOOKS)/make_tracks.tcl
export FASTROUTE_TCL = $(LANE_HOOKS)/fastroute.tcl
export PDN_TCL = $(LANE_HOOKS)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Repair works on estimated wires, which came out short of the routed ones.
# The first routed lane had 180 pins over the 0.8 ns limit and SRAM inputs
# over their own 0.595 ns, so repair aims 20% under every limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREE
# The fanout limit of 8 binds the tree too. Only the mid-sized buffers are
# offered: with the whole list the builder takes sg13g2_buf_16 everywhere,
# which added 9% to the area and moved most cells in legalization.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LANE_HOOKS)/clock_plan.tcl
export POST_CTS_TCL = $(LANE_HOOKS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(LANE_HOOKS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(LANE_HOOKS)/post_global_route.tcl

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
