# Cells kept out of repair

# The stock floorplan step repairs timing before any step has applied the
# flow's list, so apply it here first.
set_dont_use $::env(DONT_USE_CELLS)
