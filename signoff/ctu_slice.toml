# ctu_slice sign-off configuration
include = "signoff/ctu_slice.limits.toml"
design = "designs/ctu_slice.json"

[files]
synth = "build/ctu_slice/synth/ctu_slice.v"
def = "build/ctu_slice/ctu_slice_placed.def"

# Banks: the kit's abstract, and a run-time copy of its typical view without
# internal power, so that the specification's macro power stands alone
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/macros/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ctu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctu_slice.sdc"]

# Scan is stitched in the layout flow; the RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"
