`timescale 1ns/1ps

// Four-state run from power-up, with a little traffic after both resets
module unknowns_tb;

    localparam real PERIOD = 0.7407;
    localparam int RESET_CYCLES = 40;
    localparam int RUN_CYCLES = 320;

    reg         clk_core = 1'b0;
    reg         clk_axi = 1'b0;
    reg         rst_core_n = 1'b0;
    reg         rst_axi_n = 1'b0;
    reg  [63:0] s_axis_tdata = 64'd0;
    reg         s_axis_tvalid = 1'b0;
    reg         s_axis_tlast = 1'b0;
    wire        s_axis_tready;
    wire [11:0] sample_i0;
    wire [11:0] sample_q0;
    wire [11:0] sample_i1;
    wire [11:0] sample_q1;
    wire        sample_valid;
    wire        sample_sf_start;
    reg  [11:0] s_axil_awaddr = 12'd0;
    reg         s_axil_awvalid = 1'b0;
    wire        s_axil_awready;
    reg  [31:0] s_axil_wdata = 32'd0;
    reg  [3:0]  s_axil_wstrb = 4'hF;
    reg         s_axil_wvalid = 1'b0;
    wire        s_axil_wready;
    wire [1:0]  s_axil_bresp;
    wire        s_axil_bvalid;
    reg         s_axil_bready = 1'b1;
    reg  [11:0] s_axil_araddr = 12'd0;
    reg         s_axil_arvalid = 1'b0;
    wire        s_axil_arready;
    wire [31:0] s_axil_rdata;
    wire [1:0]  s_axil_rresp;
    wire        s_axil_rvalid;
    reg         s_axil_rready = 1'b1;
    wire [15:0] scan_out;

    balsas_mod dut (
        .clk_core        (clk_core),
        .clk_axi         (clk_axi),
        .rst_core_n      (rst_core_n),
        .rst_axi_n       (rst_axi_n),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tlast    (s_axis_tlast),
        .s_axis_tready   (s_axis_tready),
        .sample_i0       (sample_i0),
        .sample_q0       (sample_q0),
        .sample_i1       (sample_i1),
        .sample_q1       (sample_q1),
        .sample_valid    (sample_valid),
        .sample_sf_start (sample_sf_start),
        .s_axil_awaddr   (s_axil_awaddr),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (s_axil_awready),
        .s_axil_wdata    (s_axil_wdata),
        .s_axil_wstrb    (s_axil_wstrb),
        .s_axil_wvalid   (s_axil_wvalid),
        .s_axil_wready   (s_axil_wready),
        .s_axil_bresp    (s_axil_bresp),
        .s_axil_bvalid   (s_axil_bvalid),
        .s_axil_bready   (s_axil_bready),
        .s_axil_araddr   (s_axil_araddr),
        .s_axil_arvalid  (s_axil_arvalid),
        .s_axil_arready  (s_axil_arready),
        .s_axil_rdata    (s_axil_rdata),
        .s_axil_rresp    (s_axil_rresp),
        .s_axil_rvalid   (s_axil_rvalid),
        .s_axil_rready   (s_axil_rready),
        .scan_en         (1'b0),
        .scan_in         (16'd0),
        .scan_out        (scan_out)
    );

    // clk_axi rises with every second rising edge of clk_core
    always #(PERIOD / 2) begin
        clk_core = ~clk_core;
        if (clk_core) clk_axi = ~clk_axi;
    end

    // Inputs change and outputs are read at the falling edge of clk_core
    integer cycle = 0;
    integer checked = 0;
    integer unknown = 0;
    integer samples = 0;
    reg     checking = 1'b0;

    always @(negedge clk_core) begin
        cycle = cycle + 1;
        if (checking) begin
            checked = checked + 1;
            if ($isunknown({s_axis_tready, sample_valid, sample_sf_start, s_axil_awready, s_axil_wready,
                            s_axil_bvalid, s_axil_arready, s_axil_rvalid, s_axil_bresp, s_axil_rresp,
                            s_axil_rdata, sample_i0, sample_q0, sample_i1, sample_q1})) begin
                if (unknown < 10) begin
                    $display("unknown: cycle %0d tready %b valid %b sf_start %b awready %b wready %b bvalid %b arready %b rvalid %b bresp %b rresp %b rdata %h samples %h %h %h %h",
                             cycle, s_axis_tready, sample_valid, sample_sf_start, s_axil_awready, s_axil_wready,
                             s_axil_bvalid, s_axil_arready, s_axil_rvalid, s_axil_bresp, s_axil_rresp,
                             s_axil_rdata, sample_i0, sample_q0, sample_i1, sample_q1);
                end
                unknown = unknown + 1;
            end
            if (sample_valid === 1'b1) samples = samples + 1;
        end
    end

    task automatic core_cycles(input integer count);
        repeat (count) @(negedge clk_core);
    endtask

    // A falling clk_core edge in the first half of a clk_axi cycle
    task automatic axi_tick;
        @(negedge clk_core);
        while (clk_axi !== 1'b1) @(negedge clk_core);
    endtask

    task automatic axi_write(input [11:0] address, input [31:0] data);
        integer waited;
        axi_tick;
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        waited = 0;
        #(PERIOD / 4);
        while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && waited < 64) begin
            axi_tick;
            #(PERIOD / 4);
            waited = waited + 1;
        end
        axi_tick;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        waited = 0;
        while (s_axil_bvalid !== 1'b1 && waited < 256) begin
            axi_tick;
            waited = waited + 1;
        end
        if (waited >= 256) $display("write: no response from %h", address);
    endtask

    task automatic axi_read(input [11:0] address);
        integer waited;
        axi_tick;
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        waited = 0;
        #(PERIOD / 4);
        while (s_axil_arready !== 1'b1 && waited < 64) begin
            axi_tick;
            #(PERIOD / 4);
            waited = waited + 1;
        end
        axi_tick;
        s_axil_arvalid = 1'b0;
        waited = 0;
        while (s_axil_rvalid !== 1'b1 && waited < 64) begin
            axi_tick;
            waited = waited + 1;
        end
        if (waited >= 64) $display("read: no response from %h", address);
    endtask

    task automatic stream_word(input [63:0] word, input last);
        integer waited;
        @(negedge clk_core);
        s_axis_tdata = word;
        s_axis_tlast = last;
        s_axis_tvalid = 1'b1;
        waited = 0;
        while (s_axis_tready !== 1'b1 && waited < 256) begin
            @(negedge clk_core);
            waited = waited + 1;
        end
    endtask

    integer index;

    initial begin
        // Both resets from power-up, then the check starts
        core_cycles(RESET_CYCLES);
        rst_core_n = 1'b1;
        rst_axi_n = 1'b1;
        checking = 1'b1;
        core_cycles(8);

        // Coefficient rows 0 and 32, the only rows that the reset step of 2^31 reads
        axi_read(12'h000);
        for (index = 0; index < 8; index = index + 1) begin
            axi_write(12'h080 + 4 * index, 32'h0010_0200 * (index + 1) + 32'h0000_0801);
        end
        axi_write(12'h040, 32'd0);
        axi_write(12'h044, 32'd1);
        axi_write(12'h040, 32'd32);
        axi_write(12'h044, 32'd1);
        axi_write(12'h044, 32'd6);
        axi_read(12'h0C0);

        // One-block superframes, enable, then one frame of one slot
        axi_write(12'h014, 32'd1);
        axi_write(12'h004, 32'd1);
        stream_word({4'h8, 35'd0, 9'd1, 7'd0, 1'b1, 1'b0, 7'd4}, 1'b0);
        for (index = 0; index < 30; index = index + 1) begin
            stream_word({4'h0, 20'h2D0B3 ^ index, 20'h8A5C1 + index, 20'h1F3E7 - index}, index == 29);
        end
        @(negedge clk_core);
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
        axi_read(12'h008);
        core_cycles(RUN_CYCLES);
        axi_read(12'h030);
        axi_read(12'h034);
        core_cycles(8);

        $display("unknowns %0d in %0d cycles after reset, %0d sample pairs", unknown, checked, samples);
        if (unknown == 0 && samples > 0) begin
            $display("UNKNOWNS PASS");
        end else begin
            $display("UNKNOWNS FAIL");
        end
        $finish;
    end

endmodule
