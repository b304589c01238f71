# Balsas-MOD resets, for every grade and mode, after the port budgets
# Both resets are asserted at any time, so each is bounded to its synchronizer's first stage within one
# functional clk_core period of the grade (clk_core_period, in scan shift too) and has no hold check.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_ports rst_core_n] -to [get_fanout -from [get_ports rst_core_n] -endpoints_only]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $clk_core_period -ignore_clock_latency -from [get_ports rst_axi_n] -to [get_fanout -from [get_ports rst_axi_n] -endpoints_only]
set_false_path -hold -from [get_ports rst_axi_n]
