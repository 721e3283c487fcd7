# ctu_slice sign-off configuration
# The supply feed points stand in a file that the flow generates.
include = ["signoff/ctu_slice.limits.toml", "signoff/ctu_slice.power.toml"]
design = "designs/ctu_slice.json"

[files]
synth = "build/ctu_slice/synth/ctu_slice.v"
def = "build/ctu_slice/results/6_final.def"
gds = "build/ctu_slice/results/6_final.gds"

# Banks: the kit's abstract, and a run-time copy of its typical view without
# internal power, so that the specification's macro power stands alone
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/macros/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.v"]

# Schema store of the top, whose testbench runs the slice where it stands
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# Modes: the drivers sit in a file of their own, since the block's timing
# views are written without them
[[mode]]
name = "func"
sdc = ["constraints/ctu_slice.sdc", "constraints/ctu_slice_drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctu_slice.sdc", "constraints/ctu_slice_drivers.sdc"]

# Port budgets: every port is registered on both sides, so the top's band
# takes 0.40 ns of the period outside the slice in each direction
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan is stitched in the layout flow; the RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

# Equivalence checking proves the routed netlist equal to the RTL with registers free, but
# synthesis re-encodes these registers, so their next states differ one by one.
[[retimed]]
registers = ["g_lane*.u_lane.*", "u_banks.merged_*"]
reason = "synthesis re-encodes the lanes' select and byte registers and the merged write word; equivalence checking proves the routed netlist equal to the RTL with registers matched by behaviour"

# Power-virus window
# Power and IR drop count only the rows' streaming, from the first row taken
# to the last chunk sent, not the register setup and drain around it.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
