# Balsas-MOD 1,350 MHz grade, the current chip's: the clk_core period in ps
# clk_axi (half the rate), the resets' bound and the scan ports' budgets follow from it in
# constraints/common/. Release 2.0's layout, built at 1,500 MHz, is signed off at this grade too.
set clk_core_period 740.7
