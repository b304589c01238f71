include = "signoff/balsas_mod.limits.toml"
design = "$src/design.json"
patience = 3

# Clocks
# clk_axi is clk_core divided by two with aligned edges in functional mode, and in scan shift the tester
# drives both at 100 MHz in phase, so the two keep a fixed phase in every mode.
related_clocks = [["clk_axi", "clk_core"]]

# The patched copy of the sources of release 1.4, made by make toggle-source, and the folder of its
# metal-only stage
[vars]
src = "build/toggle/src"
flow = "build/toggle/flow"

[files]
synth = "build/toggle/synth/balsas_mod.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/balsas_mod.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/balsas_mod.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement, release 1.2's new flops join them, and release 1.4 stitches its spare flop into a chain in metal"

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

[power]
workload = "test=workload"

# Frozen against release 1.3
# A metal-only change: release 1.3's cells stay in their places, fill included, and so do the power
# grid's wires and vias above the routing layers. Used spares keep their names (the plan, section
# "Release 1.4: superframe toggle in metal alone").
[frozen]
start = "build/spares/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["M8", "M9", "V7", "V8"]

# Release 1.1 targets, kept (the plan, section "Release 1.1: bank clock gating and early SRAM clocks")
[[goal]]
figure = "power_mw"
max = 95

[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.006

# Release 1.4 targets (the plan, section "Release 1.4: superframe toggle in metal alone")
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 43
