# Balsas-MOD functional clocks and the neighbours' ports, at the grade's clk_core period, in ps and fF
# Read by the flow's SDC and by each grade's functional mode, after the grade's period
# (clk_core_period) and the ports by interface (ports.sdc). The scan ports and the resets are
# constrained by the files that read this one.

# clk_core
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]

# clk_axi
# The register port's clock is clk_core divided by two ahead of the block, with edges aligned at the ports.
create_generated_clock -name clk_axi -source [get_ports clk_core] -divide_by 2 [get_ports clk_axi]

source [file join [file dirname [info script]] variation.sdc]

# Drivers and loads of the neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 $axil_out

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]

# Symbol stream (clk_core)
set_input_delay {*}$core -max 300 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 300 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# Samples (clk_core)
set_output_delay {*}$core -max 260 $samples
set_output_delay {*}$core -min 0 $samples

# Register port (clk_axi)
# The far fabric's delay does not shrink with the period.
set_input_delay {*}$axi -max 815 $axil_in
set_input_delay {*}$axi -min 0 $axil_in
set_output_delay {*}$axi -max 815 $axil_out
set_output_delay {*}$axi -min 0 $axil_out
