# Layout tool settings of the slice

# Repair from the clock tree on. The layout tool's repair stops where it
# prices 1% of the period above 1.5% of area (RSZ-9933), while a third of
# the slice's core is free, so period is priced higher. Endpoints within
# reach are closed even where the worst stays open (RSZ-9945).
SLICE_PNR_SETTINGS = PNR_AREA_PER_PERIOD=20 PNR_CLOSE_REACHABLE=1
