# Cells kept out of the floorplan's repair

# The stock floorplan step sizes cells before any step has read the flow's
# list of cells kept out, so it is read here first.
set_dont_use $::env(DONT_USE_CELLS)
