`timescale 1ns/1ps

// Scan shift through all 16 chains at 100 MHz, both clocks in phase
module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int PATTERN_BITS = 96;

    reg         clock = 1'b0;
    reg  [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;

    // Functional inputs rest at 0 and the resets stay released
    balsas_mod dut (
        .clk_core        (clock),
        .clk_axi         (clock),
        .rst_core_n      (1'b1),
        .rst_axi_n       (1'b1),
        .s_axis_tdata    (64'd0),
        .s_axis_tvalid   (1'b0),
        .s_axis_tlast    (1'b0),
        .s_axis_tready   (),
        .sample_i0       (),
        .sample_q0       (),
        .sample_i1       (),
        .sample_q1       (),
        .sample_valid    (),
        .sample_sf_start (),
        .s_axil_awaddr   (12'd0),
        .s_axil_awvalid  (1'b0),
        .s_axil_awready  (),
        .s_axil_wdata    (32'd0),
        .s_axil_wstrb    (4'd0),
        .s_axil_wvalid   (1'b0),
        .s_axil_wready   (),
        .s_axil_bresp    (),
        .s_axil_bvalid   (),
        .s_axil_bready   (1'b0),
        .s_axil_araddr   (12'd0),
        .s_axil_arvalid  (1'b0),
        .s_axil_arready  (),
        .s_axil_rdata    (),
        .s_axil_rresp    (),
        .s_axil_rvalid   (),
        .s_axil_rready   (1'b0),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    always #5 clock = ~clock;

    // Each chain's length in flops (bits 15:0) and whether it inverts (bit 16), from the netlist
    reg [31:0] chain_info [0:CHAINS-1];

    // Pattern bit shifted into a chain ahead of the given edge
    function automatic bit pattern(input int chain, input int edge_number);
        reg [31:0] h;
        h = edge_number * 32'h9E3779B9 + chain * 32'h85EBCA6B;
        h = h ^ (h >> 15);
        h = h * 32'h2C1B3C6D;
        h = h ^ (h >> 12);
        return h[7];
    endfunction

    integer chain;
    integer edge_count;
    integer longest;
    integer length;
    integer compared [0:CHAINS-1];
    integer wrong [0:CHAINS-1];
    integer failed;
    string  info_file;
    reg     expected;

    initial begin
        if (!$value$plusargs("chains=%s", info_file)) begin
            $display("SCAN FAIL no chain table given");
            $finish;
        end
        $readmemh(info_file, chain_info);
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if ($isunknown(chain_info[chain]) || chain_info[chain][15:0] == 0) begin
                $display("SCAN FAIL chain %0d has no length in %s", chain, info_file);
                $finish;
            end
            if (chain_info[chain][15:0] > longest) longest = chain_info[chain][15:0];
            compared[chain] = 0;
            wrong[chain] = 0;
        end

        // After edge e a chain of length L shows the bit shifted in ahead of edge e - L + 1
        for (chain = 0; chain < CHAINS; chain = chain + 1) scan_in[chain] = pattern(chain, 1);
        for (edge_count = 1; edge_count < longest + PATTERN_BITS; edge_count = edge_count + 1) begin
            @(negedge clock);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length = chain_info[chain][15:0];
                if (edge_count >= length && edge_count < length + PATTERN_BITS) begin
                    expected = pattern(chain, edge_count - length + 1) ^ chain_info[chain][16];
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== expected) wrong[chain] = wrong[chain] + 1;
                end
                scan_in[chain] = pattern(chain, edge_count + 1);
            end
        end

        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, chain_info[chain][15:0],
                     wrong[chain], compared[chain]);
            if (wrong[chain] != 0 || compared[chain] != PATTERN_BITS) failed = failed + 1;
        end
        if (failed == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL %0d chains", failed);
        end
        $finish;
    end

endmodule
