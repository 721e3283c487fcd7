# scupper_ctu clock tree settings

include $(PROJECT_ROOT)/flow/scupper_ctu/config.mk

# Tree
# The tree is built at the slow corner to 60 ps of slew at the clock pins,
# the typical corner's limit, and skew within 30 ps, so that the port
# registers stay near the mean arrival that the port budgets count from. The
# slices stay on the tree, which is balanced against the insertion delay that
# their timing views give. The memories are taken off before the tree and
# hung on the register tree after it.
include $(PROJECT_ROOT)/tools/cts.mk
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L \
	-root_buf BUFx16f_ASAP7_75t_L $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scupper_ctu/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scupper_ctu/post_cts.tcl

# Repair after the tree
# The stock repair runs before the port budgets follow the tree, so the hook
# repairs instead. Memory inputs need 50 ps of hold at every corner. A hold
# margin of 20 ps marked 17,000 endpoints, most of them flops that the tree's
# own skew leaves closer than that, and hold repair stopped at its buffer
# limit, so the margin is 10 ps.
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1
