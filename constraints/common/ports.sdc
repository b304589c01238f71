# Balsas-MOD ports by interface, for every grade and mode

# Symbol stream from the adjacent mapper, on clk_core
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set stream_out [get_ports s_axis_tready]

# Samples to the JESD204C transmit block in the notch, on clk_core
set samples [get_ports {sample_i0[*] sample_q0[*] sample_i1[*] sample_q1[*] sample_valid sample_sf_start}]

# Scan, from and to the chip's test controller
set scan_enable [get_ports scan_en]
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]

# Register port (AXI4-Lite) from the far fabric, on clk_axi
set axil_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
