# scupper_ctu routing and finishing settings

include $(PROJECT_ROOT)/flow/scupper_ctu/cts.mk

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scupper_ctu/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# Timing ECO on the routed top
# Setup keeps half the margin of the repair after the tree, since the routed
# slack differs from sign-off's by a few picoseconds, not by ten. Hold keeps
# the whole margin. With 5 ps the flow's final report read the hold of the
# APB inputs at -2.1 ps, 7 ps below the ECO's own extraction, and sign-off
# read the scan hops between flops on different clock leaves 1 to 2 ps
# below the flow, at +8.8 ps.
export ECO_SDC_FILE = $(TOP_SDC_FILE)
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 10
# The top's stream inputs bind its setup, and their budgets count from the
# register nearest the mean clock arrival. Read before extraction, the ECO
# chose a register whose arrival put in_tag into u_stream_in at +3.3 ps
# where sign-off read -6.2 ps, so the constraints are read again on the
# extracted wires.
export ECO_BUDGETS_EXTRACTED = 1

# Threshold-voltage recovery after the ECO
# SLVT cells whose paths have slack to spare go back to LVT. The floor is
# 3 ps above the ECO's margin, which keeps the paths that the recovery
# brings near it above release 1.0's sign-off slack of 3.7 ps.
export VT_RECOVER_FLOOR = 8
export VT_RECOVER_SCRIPT = $(PROJECT_ROOT)/flow/common/vt_recover.tcl

# Finishing
# The slices' GDS comes from their own flow. The kit has no GDS of the
# memories, whose abstracts stand in their place. ASAP7 has no metal fill
# rules in the platform, so only filler cells are added. Sign-off runs its
# own drop analysis from the bumps, so the final report leaves it out.
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
