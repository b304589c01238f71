# Balsas-MOD constraints for the layout flow, in ps and fF
# The flow times functional paths and scan paths together, with scan_en free, so that placement and
# repair buffer the enable and fix hold on the chains. Sign-off reads the mode files instead.

# clk_core
create_clock -name clk_core -period 740.7 [get_ports clk_core]

# clk_axi
# The register port's clock is clk_core divided by two ahead of the block, with edges aligned at the ports.
create_generated_clock -name clk_axi -source [get_ports clk_core] -divide_by 2 [get_ports clk_axi]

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

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]

# Symbol stream
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -max 300 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 300 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# Samples
set samples [get_ports {sample_i0[*] sample_q0[*] sample_i1[*] sample_q1[*] sample_valid sample_sf_start}]
set_output_delay {*}$core -max 260 $samples
set_output_delay {*}$core -min 0 $samples

# Scan
# The shift budget of 3 ns in 10 ns is given here as the same share of clk_core, so that the enable tree
# and the chain ends are built for a clock faster than the tester's.
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 222 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 222 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Register port
set axil_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$axi -max 815 $axil_in
set_input_delay {*}$axi -min 0 $axil_in
set_output_delay {*}$axi -max 815 $axil_out
set_output_delay {*}$axi -min 0 $axil_out

# Resets
# Both resets are asserted at any time, so each is bounded to its synchronizer's first stage within one
# clk_core period and has no hold check.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_fanout -from [get_ports rst_core_n] -endpoints_only]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 740.7 -ignore_clock_latency -from [get_ports rst_axi_n] -to [get_fanout -from [get_ports rst_axi_n] -endpoints_only]
set_false_path -hold -from [get_ports rst_axi_n]
