# Balsas-MOD scan shift at 100 MHz, for either grade, after the grade's period (clk_core_period), in ps and fF
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] tester.sdc]

# clk_core and clk_axi
# The tester drives both clock ports at its period in phase, so each is a clock of its own with aligned
# edges.
create_clock -name clk_core -period $tester_period [get_ports clk_core]
create_clock -name clk_axi -period $tester_period [get_ports clk_axi]

source [file join [file dirname [info script]] variation.sdc]

# Drivers and loads of the test controller
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]

# Symbol stream and samples (clk_core)
set_input_delay {*}$core -max $tester_budget $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max $tester_budget [concat $stream_out $samples]
set_output_delay {*}$core -min 0 [concat $stream_out $samples]

# Scan (clk_core)
set_input_delay {*}$core -max $tester_budget [concat $scan_enable $scan_in]
set_input_delay {*}$core -min 0 [concat $scan_enable $scan_in]
set_output_delay {*}$core -max $tester_budget $scan_out
set_output_delay {*}$core -min 0 $scan_out

# Register port (clk_axi)
set_input_delay {*}$axi -max $tester_budget $axil_in
set_input_delay {*}$axi -min 0 $axil_in
set_output_delay {*}$axi -max $tester_budget $axil_out
set_output_delay {*}$axi -min 0 $axil_out

# Resets
source [file join [file dirname [info script]] resets.sdc]
