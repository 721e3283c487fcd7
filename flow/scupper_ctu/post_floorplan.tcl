# Scan swap and constraints again

source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl

# The swap rebuilds every flop under its own name, which leaves the
# exceptions on the old instances. Read the constraints again so that they
# name the scan flops, and the link between the domains gets its bound.
read_sdc $::env(TOP_SDC_FILE)
