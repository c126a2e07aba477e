# Clock tree settings of the top, included by config.mk
# CLOCK TREE
# The Liberty fanout limit of 8 binds the tree too, so leaves take at most 8
# sinks. The lanes' clock pins leave the builder's tree (pre_cts.tcl) and get
# a trunk of their own (post_cts.tcl).
# The root and the gated branches cross millimetres from the north edge, so
# the tree takes sg13g2_buf_16 at up to 400 um apart, which clocked the sixth
# placement 0.6 ns earlier than buf_2 to buf_8 at 200 um.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 400
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_HOOKS)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_HOOKS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export SKIP_REPORT_METRICS = 1
