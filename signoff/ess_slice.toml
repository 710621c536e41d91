include = "signoff/ess_slice.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/ess_slice/synth.v"
odb = "build/ess_slice/final.odb"
gds = "build/ess_slice/final.gds"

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
sdc = ["constraints/ess_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ess_slice.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports with outputs tied low"

# POWER
[power]
mode = "func"
workload = "test=workload"
from_ns = "full_from_ns"
to_ns = "full_to_ns"
