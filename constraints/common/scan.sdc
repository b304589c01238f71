# Balsas-MOD scan ports at the grade's clk_core, after the functional clocks (functional.sdc)
# The tester's shift budget is given here as the same share of clk_core, so that in the flow, with
# scan_en free, the enable tree and the chain ends are built for a clock faster than the tester's. The
# functional mode reads the same budgets and then cuts the scan ports' paths.
source [file join [file dirname [info script]] tester.sdc]
set scan_budget [expr {$tester_budget * $clk_core_period / $tester_period}]
set_input_delay {*}$core -max $scan_budget [concat $scan_enable $scan_in]
set_input_delay {*}$core -min 0 [concat $scan_enable $scan_in]
set_output_delay {*}$core -max $scan_budget $scan_out
set_output_delay {*}$core -min 0 $scan_out
