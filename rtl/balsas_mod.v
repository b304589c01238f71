// Balsas-MOD, the DVB-S2X superframe modulator block.
module balsas_mod #(
    parameter TAPS = 18
) (
    input  wire        clk_core,
    input  wire        clk_axi,
    input  wire        rst_core_n,
    input  wire        rst_axi_n,
    input  wire [63:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tlast,
    output wire        s_axis_tready,
    output wire [11:0] sample_i0,
    output wire [11:0] sample_q0,
    output wire [11:0] sample_i1,
    output wire [11:0] sample_q1,
    output wire        sample_valid,
    output wire        sample_sf_start,
    input  wire [11:0] s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [11:0] s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // The chains are stitched after placement
    assign scan_out = 16'd0;

    // Resets: one synchronizer per clock, then one registered copy per unit. The sample engine makes
    // its own copies for its slice groups, so it takes the synchronizer output.
    wire core_reset;
    wire axi_reset;

    reset_sync u_core_reset (
        .clk        (clk_core),
        .reset_n_in (rst_core_n),
        .reset_out  (core_reset)
    );

    reset_sync u_axi_reset (
        .clk        (clk_axi),
        .reset_n_in (rst_axi_n),
        .reset_out  (axi_reset)
    );

    reg rst_stream_q;
    reg rst_buffer_q;
    reg rst_assembler_q;
    reg rst_scrambler_q;
    reg rst_regs_core_q;
    reg rst_regs_q;

    always @(posedge clk_core) begin
        rst_stream_q <= core_reset;
        rst_buffer_q <= core_reset;
        rst_assembler_q <= core_reset;
        rst_scrambler_q <= core_reset;
        rst_regs_core_q <= core_reset;
    end

    always @(posedge clk_axi) begin
        rst_regs_q <= axi_reset;
    end

    // Stream input
    wire        word_valid;
    wire [3:0]  word_tag;
    wire        word_last;
    wire [59:0] word_symbols;
    wire [16:0] word_fields;
    wire        word_take;
    wire [11:0] occupancy;

    stream_in u_stream_in (
        .clk           (clk_core),
        .rst           (rst_stream_q),
        .rst_early     (core_reset),
        .scan_en       (scan_en),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (s_axis_tready),
        .occupancy     (occupancy),
        .word_valid    (word_valid),
        .word_tag      (word_tag),
        .word_last     (word_last),
        .word_symbols  (word_symbols),
        .word_fields   (word_fields),
        .word_take     (word_take)
    );

    // Frame buffer
    wire        read_request;
    wire [63:0] read_data;
    wire        abandon;
    wire        not_empty;
    wire        more_than_one;
    wire [31:0] dropped;

    frame_buffer u_frame_buffer (
        .clk           (clk_core),
        .rst           (rst_buffer_q),
        .scan_en       (scan_en),
        .word_valid    (word_valid),
        .word_tag      (word_tag),
        .word_last     (word_last),
        .word_symbols  (word_symbols),
        .word_fields   (word_fields),
        .word_take     (word_take),
        .read_request  (read_request),
        .read_data     (read_data),
        .abandon       (abandon),
        .occupancy     (occupancy),
        .not_empty     (not_empty),
        .more_than_one (more_than_one),
        .dropped       (dropped)
    );

    // Superframe assembler
    wire        enable;
    wire        commit_pending;
    wire        commit_ack;
    wire [31:0] shadow_step;
    wire [8:0]  shadow_blocks;
    wire [3:0]  shadow_format;
    wire [7:0]  shadow_sosf_index;
    wire [17:0] shadow_scramble_ref;
    wire [17:0] shadow_scramble_data;
    wire        shadow_invert;
    wire [31:0] active_step;
    wire [8:0]  active_blocks;
    wire [3:0]  active_format;
    wire [7:0]  active_sosf_index;
    wire [17:0] active_scramble_ref;
    wire [17:0] active_scramble_data;
    wire        active_invert;
    wire        core_running;
    wire        gen_valid;
    wire [19:0] gen_sym0;
    wire [19:0] gen_sym1;
    wire        gen_sof;
    wire        gen_last;
    wire        gen_ref;
    wire        scrambled_valid;
    wire [19:0] scrambled_sym0;
    wire [19:0] scrambled_sym1;
    wire        scrambled_sof;
    wire        scrambled_last;
    wire        engine_start;
    wire [31:0] engine_start_step;
    wire        engine_running;
    wire        pair_valid;
    wire [19:0] pair_sym0;
    wire [19:0] pair_sym1;
    wire        pair_sof;
    wire        pair_last;
    wire [31:0] pair_step;
    wire        pair_ready;
    wire [31:0] frames;
    wire [31:0] dummies;
    wire [31:0] underruns;

    sf_assembler #(
        .TAPS (TAPS)
    ) u_assembler (
        .clk                  (clk_core),
        .rst                  (rst_assembler_q),
        .scan_en              (scan_en),
        .enable               (enable),
        .commit_pending       (commit_pending),
        .commit_ack           (commit_ack),
        .shadow_step          (shadow_step),
        .shadow_blocks        (shadow_blocks),
        .shadow_format        (shadow_format),
        .shadow_sosf_index    (shadow_sosf_index),
        .shadow_scramble_ref  (shadow_scramble_ref),
        .shadow_scramble_data (shadow_scramble_data),
        .shadow_invert        (shadow_invert),
        .active_step          (active_step),
        .active_blocks        (active_blocks),
        .active_format        (active_format),
        .active_sosf_index    (active_sosf_index),
        .active_scramble_ref  (active_scramble_ref),
        .active_scramble_data (active_scramble_data),
        .active_invert        (active_invert),
        .core_running         (core_running),
        .not_empty            (not_empty),
        .more_than_one        (more_than_one),
        .occupancy            (occupancy),
        .read_data            (read_data),
        .read_request         (read_request),
        .abandon              (abandon),
        .gen_valid            (gen_valid),
        .gen_sym0             (gen_sym0),
        .gen_sym1             (gen_sym1),
        .gen_sof              (gen_sof),
        .gen_last             (gen_last),
        .gen_ref              (gen_ref),
        .scrambled_valid      (scrambled_valid),
        .scrambled_sym0       (scrambled_sym0),
        .scrambled_sym1       (scrambled_sym1),
        .scrambled_sof        (scrambled_sof),
        .scrambled_last       (scrambled_last),
        .engine_start         (engine_start),
        .engine_start_step    (engine_start_step),
        .engine_running       (engine_running),
        .pair_valid           (pair_valid),
        .pair_sym0            (pair_sym0),
        .pair_sym1            (pair_sym1),
        .pair_sof             (pair_sof),
        .pair_last            (pair_last),
        .pair_step            (pair_step),
        .pair_ready           (pair_ready),
        .frames               (frames),
        .dummies              (dummies),
        .underruns            (underruns)
    );

    // PL scrambler
    pl_scrambler u_scrambler (
        .clk       (clk_core),
        .rst       (rst_scrambler_q),
        .scan_en   (scan_en),
        .seed_ref  (active_scramble_ref),
        .seed_data (active_scramble_data),
        .invert    (active_invert),
        .in_valid  (gen_valid),
        .in_sym0   (gen_sym0),
        .in_sym1   (gen_sym1),
        .in_sof    (gen_sof),
        .in_last   (gen_last),
        .in_ref    (gen_ref),
        .out_valid (scrambled_valid),
        .out_sym0  (scrambled_sym0),
        .out_sym1  (scrambled_sym1),
        .out_sof   (scrambled_sof),
        .out_last  (scrambled_last)
    );

    // Sample engine
    wire                coef_we;
    wire                coef_re;
    wire [5:0]          coef_addr;
    wire [12*TAPS-1:0]  coef_wdata;
    wire [12*TAPS-1:0]  coef_rdata0;
    wire [12*TAPS-1:0]  coef_rdata1;
    wire                coef_rvalid;
    wire                sf_toggle;

    sample_engine #(
        .TAPS (TAPS)
    ) u_engine (
        .clk             (clk_core),
        .rst             (core_reset),
        .scan_en         (scan_en),
        .pair_valid      (pair_valid),
        .pair_sym0       (pair_sym0),
        .pair_sym1       (pair_sym1),
        .pair_sof        (pair_sof),
        .pair_last       (pair_last),
        .pair_step       (pair_step),
        .pair_ready      (pair_ready),
        .start           (engine_start),
        .start_step      (engine_start_step),
        .running         (engine_running),
        .coef_we         (coef_we),
        .coef_addr       (coef_addr),
        .coef_wdata      (coef_wdata),
        .coef_re         (coef_re),
        .coef_rdata0     (coef_rdata0),
        .coef_rdata1     (coef_rdata1),
        .coef_rvalid     (coef_rvalid),
        .sample_i0       (sample_i0),
        .sample_q0       (sample_q0),
        .sample_i1       (sample_i1),
        .sample_q1       (sample_q1),
        .sample_valid    (sample_valid),
        .sample_sf_start (sample_sf_start),
        .sf_toggle       (sf_toggle)
    );

    // Register port
    axil_regs #(
        .TAPS (TAPS)
    ) u_regs (
        .clk_axi              (clk_axi),
        .rst                  (rst_regs_q),
        .rst_early            (axi_reset),
        .clk_core             (clk_core),
        .core_rst             (rst_regs_core_q),
        .scan_en              (scan_en),
        .s_axil_awaddr        (s_axil_awaddr),
        .s_axil_awvalid       (s_axil_awvalid),
        .s_axil_awready       (s_axil_awready),
        .s_axil_wdata         (s_axil_wdata),
        .s_axil_wstrb         (s_axil_wstrb),
        .s_axil_wvalid        (s_axil_wvalid),
        .s_axil_wready        (s_axil_wready),
        .s_axil_bresp         (s_axil_bresp),
        .s_axil_bvalid        (s_axil_bvalid),
        .s_axil_bready        (s_axil_bready),
        .s_axil_araddr        (s_axil_araddr),
        .s_axil_arvalid       (s_axil_arvalid),
        .s_axil_arready       (s_axil_arready),
        .s_axil_rdata         (s_axil_rdata),
        .s_axil_rresp         (s_axil_rresp),
        .s_axil_rvalid        (s_axil_rvalid),
        .s_axil_rready        (s_axil_rready),
        .enable               (enable),
        .commit_pending       (commit_pending),
        .commit_ack           (commit_ack),
        .core_running         (core_running),
        .sf_toggle            (sf_toggle),
        .shadow_step          (shadow_step),
        .shadow_blocks        (shadow_blocks),
        .shadow_format        (shadow_format),
        .shadow_sosf_index    (shadow_sosf_index),
        .shadow_scramble_ref  (shadow_scramble_ref),
        .shadow_scramble_data (shadow_scramble_data),
        .shadow_invert        (shadow_invert),
        .active_step          (active_step),
        .active_blocks        (active_blocks),
        .active_format        (active_format),
        .active_sosf_index    (active_sosf_index),
        .active_scramble_ref  (active_scramble_ref),
        .active_scramble_data (active_scramble_data),
        .active_invert        (active_invert),
        .frames               (frames),
        .dummies              (dummies),
        .underruns            (underruns),
        .dropped              (dropped),
        .coef_we              (coef_we),
        .coef_re              (coef_re),
        .coef_addr            (coef_addr),
        .coef_wdata           (coef_wdata),
        .coef_rdata0          (coef_rdata0),
        .coef_rdata1          (coef_rdata1),
        .coef_rvalid          (coef_rvalid)
    );

endmodule
