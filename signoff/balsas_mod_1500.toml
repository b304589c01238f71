# Balsas-MOD at the 1,500 MHz grade: the grade's locked limits and goals (die area, throughput, power
# at most 102.7 mW, setup at least +15 ps, hold at least +6 ps) and release 2.2's power target, on the
# one layout of both grades
include = ["signoff/balsas_mod_1500.limits.toml", "signoff/balsas_mod.shared.toml"]

# The bench and its power workload run at this grade's clocks (0.6667 and 1.3333 ns). The file equals
# design.json but for its clocks and flow.sdc (make check-designs).
design = "designs/balsas_mod_1500.json"

[[mode]]
name = "func"
sdc = ["constraints/balsas_mod_1500.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/balsas_mod_1500.shift.sdc"]

# Release 2.2's power target (the plan, section "Release 2.2: power recovery at both grades"), beside
# the locked 102.7 mW
[[goal]]
figure = "power_mw"
max = 97.0
