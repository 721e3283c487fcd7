# ctu_slice routing and finishing settings

include $(PROJECT_ROOT)/flow/ctu_slice/cts.mk

# Global routing
# The router still gains at the stock 30 congestion passes around the east
# edge of bank set B, so it gets more of them.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/ctu_slice/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# Timing ECO on the routed slice
# The flow's extracted setup slack reads 5 to 14 ps below sign-off's on the
# slice's worst paths, so a setup margin of 30 ps keeps sign-off's slack
# above the 30 ps of release 1.0. Hold keeps half the margin of the repair
# after the tree.
export ECO_SDC_FILE = $(SLICE_SDC_FILE)
export ECO_SETUP_MARGIN = 30
export ECO_HOLD_MARGIN = 7.5

# Threshold-voltage recovery after the ECO
# SLVT cells whose paths have slack to spare go back to LVT. The floor is
# 2 ps above the ECO's margin, since sign-off read the ECO's worst path
# 0.4 ps below the flow and the recovery brings more paths near the floor.
export VT_RECOVER_FLOOR = 32
export VT_RECOVER_SCRIPT = $(PROJECT_ROOT)/flow/common/vt_recover.tcl

# Finishing
# The kit has no GDS of the banks, whose abstracts stand in their place.
# ASAP7 has no metal fill rules in the platform, so only filler and decap
# cells are added. Sign-off runs its own drop analysis, so the final report
# leaves it out.
export GDS_ALLOW_EMPTY = fake.*
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# Timing views
# Each corner's view is written in a session of its own.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BANK_LIB)
