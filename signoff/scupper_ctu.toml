# scupper_ctu sign-off configuration
include = "signoff/scupper_ctu.limits.toml"
design = "design.json"

[files]
synth = "build/scupper_ctu/synth/scupper_ctu.v"
def = "build/scupper_ctu/scupper_ctu_placed.def"

# Slice partition, hardened once and placed four times
[[macro]]
name = "ctu_slice"
lef = "build/ctu_slice/abstract/ctu_slice.lef"
lib = { slow = "build/ctu_slice/abstract/ctu_slice_slow.lib" }

# Bitmap store banks and the schema store: the kit's abstracts, and run-time
# copies of their typical views without internal power
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/macros/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/macros/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/scupper_ctu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scupper_ctu.sdc"]

# Scan is stitched in the layout flow; the RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"
