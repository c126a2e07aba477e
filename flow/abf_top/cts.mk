# Clock tree settings of the top, included by config.mk
# CLOCK TREE
# The Liberty fanout limit of 8 binds the tree too, so leaves take at most 8
# sinks. The builder builds the top's own tree from clk_core with the lanes'
# and SRAMs' clock pins taken off its sinks and every clock gate split into
# groups no wider than 200 um (pre_cts.tcl). The trunk from the pin to the
# builder's root and the lanes' pins is added after it (post_cts.tcl), so the
# builder's buffers stay within the spine's register groups, 200 um apart at
# most.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
# The builder put sg13g2_buf_16 on branches into the arms, where up to 42 of
# them stood at one arm's end and could not be legalized. Its buffers stop at
# sg13g2_buf_8, and only the trunk (post_cts.tcl) uses sg13g2_buf_16.
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_HOOKS)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_HOOKS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export SKIP_REPORT_METRICS = 1
