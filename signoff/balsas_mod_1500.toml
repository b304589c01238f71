# Balsas-MOD release 2.0 at the 1,500 MHz grade: the grade's locked limits and goals (die area,
# throughput, power at most 102.7 mW, setup at least +15 ps, hold at least +6 ps) on the one 2.0 layout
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
