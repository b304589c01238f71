include = "signoff/balsas_mod.limits.toml"
design = "design.json"
patience = 3

# Clocks
# clk_axi is clk_core divided by two with aligned edges in functional mode, and in scan shift the tester
# drives both at 100 MHz in phase, so the two keep a fixed phase in every mode.
related_clocks = [["clk_axi", "clk_core"]]

[files]
synth = "build/synth/balsas_mod.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

[power]
workload = "test=workload"

# Release 1.1 targets (the plan, section "Release 1.1: bank clock gating and early SRAM clocks")
# Power in the workload at TT, and the slack kept for the chip's flat timing. The hold-buffer counts
# are measured by make hold-report and judged by the own checks.
[[goal]]
figure = "power_mw"
max = 95

[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.006
