# Balsas-MOD scan shift at 100 MHz, in ps and fF

# clk_core and clk_axi
# The tester drives both clock ports at 100 MHz in phase, so each is a 10 ns clock of its own with
# aligned edges.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_axi -period 10000 [get_ports clk_axi]

# Uncertainty
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their cells get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Drivers and loads of the test controller
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]

# Symbol stream and samples
set core_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set core_out [get_ports {s_axis_tready sample_i0[*] sample_q0[*] sample_i1[*] sample_q1[*] sample_valid sample_sf_start}]
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Scan
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 3000 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Register port
set axil_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$axi -max 3000 $axil_in
set_input_delay {*}$axi -min 0 $axil_in
set_output_delay {*}$axi -max 3000 $axil_out
set_output_delay {*}$axi -min 0 $axil_out

# Resets
# Both resets are asserted at any time, so each is bounded to its synchronizer's first stage within one
# clk_core period and has no hold check.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_fanout -from [get_ports rst_core_n] -endpoints_only]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 740.7 -ignore_clock_latency -from [get_ports rst_axi_n] -to [get_fanout -from [get_ports rst_axi_n] -endpoints_only]
set_false_path -hold -from [get_ports rst_axi_n]
