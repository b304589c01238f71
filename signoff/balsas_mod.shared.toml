# Balsas-MOD release 2.0: what its two sign-off configurations share
# The one layout is signed off at 1,500 MHz (balsas_mod_1500.toml) and at 1,350 MHz (balsas_mod.toml);
# each includes this file beside its locked limits and gives its own design file and constraints. The
# layout's files follow the make variables SYNTH and FLOW: make passes -D synth=$(SYNTH) -D flow=$(FLOW).
patience = 3

# Clocks
# clk_axi is clk_core divided by two with aligned edges in functional mode, and in scan shift the tester
# drives both at 100 MHz in phase, so the two keep a fixed phase in every mode.
related_clocks = [["clk_axi", "clk_core"]]

[vars]
synth = "build/synth"
flow = "build/flow"

[files]
synth = "$synth/balsas_mod.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a scan chain passes from clk_axi flops to clk_core flops, added by the stitching stage"

# Register port
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a 32-bit word, so the two byte-address bits of the register port are not decoded"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "both resets are asserted at any time at the pins and reach only their two-stage synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n"]
modes = ["shift"]
reason = "in scan shift the tester holds both resets released, and the synchronizers' flops shift through their scan multiplexers like every other flop"

# Power in the workload of the bench, which runs at the period of the configuration's design file
[power]
workload = "test=workload"
