# Setup repair after placement

# The band's worst paths are long in the RTL (the schema loader, the mode
# fan-out into the output slots, the bitmap store's read control), so the
# placed cells are sized and buffered once against the placed wires before
# the clock tree is built.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
puts "setup repair: before"
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "setup repair: after"
report_worst_slack -max -digits 1
report_tns -digits 1
