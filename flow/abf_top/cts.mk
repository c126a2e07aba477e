# Clock tree settings of the top, included by config.mk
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
