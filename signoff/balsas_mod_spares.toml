include = "signoff/balsas_mod.limits.toml"
design = "$src/design.json"
patience = 3

# Clocks
# clk_axi is clk_core divided by two with aligned edges in functional mode, and in scan shift the tester
# drives both at 100 MHz in phase, so the two keep a fixed phase in every mode.
related_clocks = [["clk_axi", "clk_core"]]

# The patched copy of the sources of release 1.2, made by make eco-source, and the folder of the spare
# cells' ECO stage
[vars]
src = "build/eco/src"
flow = "build/spares/flow"

[files]
synth = "build/eco/synth/balsas_mod.v"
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
reason = "scan chains are stitched by location after global placement, and release 1.2's new flops join them"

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

# Frozen against release 1.2
# The spare cells' ECO keeps release 1.2's ports, pins, outline, placement, clock tree and netlist, and
# every wire and via of M1 to M7. Only the spare cells, their tie cells and the tie nets are new, all
# named spare_* (the plan, section "Release 1.3: spare cells in the base").
[frozen]
start = "build/eco/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6", "V7"]
except = ["spare_*"]
reason = "the spare cells, their tie cells and the tie nets are added for later metal-only changes; they have no functional connection"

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

# Release 1.3 targets (the plan, section "Release 1.3: spare cells in the base"). Cells added are the
# spares and tie cells, 40 groups of 30 cells, the plan's budget.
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
figure = "cells_added"
max = 1200
