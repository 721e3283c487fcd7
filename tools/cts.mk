# Clock tree options of the layout tool

# The bounds on clock-pin slew (ps) and skew (ps) are options of the layout
# tool's tree builder, which OpenROAD's does not take.
CTS_TOOL_ARGS = -max_slew 60 -max_skew 30
