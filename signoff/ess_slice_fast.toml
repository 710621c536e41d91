include = "signoff/ess_slice_fast.limits.toml"
name = "ess_slice_fast"
design = "fast/design.json"
related_clocks = [["core_clk", "axi_clk"]]

[vars]
build = "build/ess_slice_fast"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# FLOORPLAN
# The grade drops into the same slice array, so its outline and pins are release 1.1's, from release 1.1's
# floorplan database (make floorplan), which places every pin and sets the outline.
[frozen]
start = "build/ess_slice/floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ess_slice_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ess_slice.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports with outputs tied low"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from axi_clk flops to core_clk flops"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of both responses is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_wstrb", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every access moves a whole 32-bit register, so protection, strobes and the byte offset are not used"

# POWER
[power]
mode = "func"
workload = "test=workload"
from_ns = "full_from_ns"
to_ns = "full_to_ns"
