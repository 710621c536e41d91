include = "signoff/ess_slice.limits.toml"
name = "ess_slice-error-stop"
design = "eco/error-stop/design.json"
related_clocks = [["core_clk", "axi_clk"]]

[vars]
build = "build/ess_slice_error_stop"

[files]
synth = "build/ess_slice_error_stop_source/synth/synth.v"   # the patched RTL, synthesized by the released script
odb = "$build/final.odb"
gds = "$build/final.gds"

# METAL-ONLY ECO
# The start is the spare base's final database. The patch reconnects spare cells only, so the base layers
# stay as they are.
[frozen]
start = "build/ess_slice_spares/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The rerouted nets are the 27 on the eleven spares used: eleven new ones, the three tie nets that the spares
# leave, and thirteen start nets that gain a load (control_apply and its inverse, write_data[9], a copy of
# the core reset, both lanes' error reports, the old gate enable and run D input, the register part of
# transfer bit 9, the CTRL decode, the configuration clock leaf, its scan enable and cfg_run's QN, which also
# leaves the start decision for the new net).
[[goal]]
figure = "nets_rerouted"
max = 27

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
