# scupper_ctu sign-off configuration
# The bump feed points stand in a file that the flow generates.
include = ["signoff/scupper_ctu.limits.toml", "signoff/scupper_ctu.power.toml"]
design = "design.json"

# The constraint audit of func at SS steps through each of the 2,302 port bits
# twice, at about one a second, which overruns three times the base time-out.
patience = 5

[files]
synth = "build/scupper_ctu/synth/scupper_ctu.v"
def = "build/scupper_ctu/results/6_final.def"
gds = "build/scupper_ctu/results/6_final.gds"

# Slice partition, hardened once and placed four times: the routed slice's
# abstract, GDS and timing views, and its own whole run
[[macro]]
name = "ctu_slice"
lef = "build/ctu_slice/views/ctu_slice.lef"
gds = "build/ctu_slice/results/6_final.gds"
lib = { slow = "build/ctu_slice/views/ctu_slice_slow.lib", typical = "build/ctu_slice/views/ctu_slice_typical.lib", fast = "build/ctu_slice/views/ctu_slice_fast.lib" }
report = "build/ctu_slice/signoff_full/report.json"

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

# APB word addresses
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits 1 and 0 are ignored, as the interface states"

# Chain inputs of the slices in func
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan_in reaches only the slices' chain inputs, which their scan flops take only while scan_en is 1; func holds scan_en at 0"

# APB to core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
to = ["u_control.u_request_sync.first_stage"]
reason = "four-phase request from the APB domain, taken through a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.acknowledge"]
to = ["u_apb.u_acknowledge_sync.first_stage"]
reason = "four-phase acknowledge from the core, taken through a two-flop synchronizer on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_kind", "u_apb.request_write", "u_apb.request_entry", "u_apb.request_upper",
        "u_apb.request_data", "u_apb.request_mode", "u_apb.request_bank"]
reason = "request fields are held from before the request rises until the acknowledge is seen, and the core takes them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_control.response_data"]
reason = "the response is held from before the acknowledge rises until the request falls, and the APB side takes it only on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_alive_sync.first_stage"]
modes = ["func"]
reason = "the core reset as the APB side sees it, taken as data through a two-flop synchronizer on pclk that no reset clears"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous core reset, asserted at once and released through the two-flop reset synchronizer on clk, the only domain that it clears"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous APB reset, asserted at once and released through the two-flop reset synchronizer on pclk, the only domain that it clears"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the reset pins straight through, and the tester holds both resets while the chains shift"

# Power-virus window
# Power and IR drop count only the rows' streaming, from the first row taken
# to the last chunk sent, not the register setup and drain around it.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
