# ctu_slice clock tree settings

include $(PROJECT_ROOT)/flow/ctu_slice/config.mk

# Clock wires
# The platform estimates clock wires at 51 ohm/um, while the tree's trunks
# run on M5 at 19, so the estimate follows M5.
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/ctu_slice/layer_rc.tcl

# Tree
# The tree is built at the slow corner to 60 ps of slew at the clock pins,
# which is the typical corner's limit, so typical keeps a margin. Skew stays
# within 30 ps, because the port registers must stay close to the mean
# arrival that the port budgets count from.
include $(PROJECT_ROOT)/tools/cts.mk
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L \
	-root_buf BUFx16f_ASAP7_75t_L $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/ctu_slice/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/ctu_slice/post_cts.tcl
export SLICE_SDC_FILE = $(PROJECT_ROOT)/constraints/ctu_slice.sdc

# Repair after the tree
# The stock repair runs before the port budgets follow the tree, so the
# hook repairs instead. Bank inputs need 50 ps of hold at every corner.
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
export SKIP_REPORT_METRICS = 1
