# Balsas-MOD 1,500 MHz grade: the clk_core period in ps
# clk_axi (half the rate), the resets' bound and the scan ports' budgets follow from it in
# constraints/common/. clk_core is half of clk_axi's 1,333.3 ps: at 666.7 ps (the grade's 0.6667 ns,
# also a rounding of 666.67), clk_axi would be 1,333.4 ps, over the grade's locked 1.3333 ns.
# This grade's layout is release 2.0's one layout, so the flow's SDC (balsas_mod.sdc) reads this file.
set clk_core_period 666.65
