# Balsas-MOD at the 1,350 MHz grade of the current chip: the mission's locked limits with release 1.1's
# goals and release 2.2's power target, on the same layout as balsas_mod_1500.toml (built at 1,500 MHz)
include = ["signoff/balsas_mod.limits.toml", "signoff/balsas_mod.shared.toml"]

# The bench and its power workload run at this grade's clocks (0.7407 and 1.4814 ns).
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/balsas_mod.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/balsas_mod.shift.sdc"]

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

# Release 2.2's power target, beside the locked 95 mW: the 1,500 MHz target's 1.99 mW below release 2.1,
# carried to this grade by the 0.905 ratio that power moved by from release 2.0 to 2.1
[[goal]]
figure = "power_mw"
max = 90.05
