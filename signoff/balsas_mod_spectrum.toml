include = "signoff/balsas_mod.limits.toml"
design = "$src/design.json"
patience = 3

# Clocks
# clk_axi is clk_core divided by two with aligned edges in functional mode, and in scan shift the tester
# drives both at 100 MHz in phase, so the two keep a fixed phase in every mode.
related_clocks = [["clk_axi", "clk_core"]]

# The patched copy of the sources, made by make eco-source
[vars]
src = "build/eco/src"

[files]
synth = "build/eco/synth/balsas_mod.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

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
reason = "scan chains are stitched by location after global placement, and the ECO's new flops join them"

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

# Frozen against release 1.1
# The ECO keeps release 1.1's ports, pins, outline, placement and clock tree. Its three new flops join
# existing clock nets as new sinks, and the patch removes three start cells that it leaves dead
# (build/eco/patch/patch.json, "remove", written by scripts/eco_patch.py).
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_regs.invert_q$_DFFE_PP_",
    "u_assembler.u_config.invert_q$_SDFF_PP0_",
    "u_scrambler.invert_q$_DFF_P_",
    "_13390_",
    "_13391_",
    "_13443_",
]
reason = "the new flops of SPECTRUM and its active and scrambler copies are new sinks of their units' gated clocks; _13390_, _13391_ and _13443_ are the cells of the old write-response and read-data cones that the patch leaves without a load"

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

# Release 1.2 targets (the plan, section "Release 1.2: spectral inversion as an ECO"). Cells added
# count the hold buffers of the ECO's repair.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 300
