// Active configuration of the core, copied from the register port's shadow registers.
// Every register is copied at a start. At a superframe start the copy is made only while a commit
// is pending and not yet acknowledged; the acknowledge stays high until the register port drops
// the pending request, so each commit is copied once.
module sf_config (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        load_all,
    input  wire        sf_start,
    input  wire        commit_pending,
    output wire        commit_ack,
    input  wire [31:0] shadow_step,
    input  wire [8:0]  shadow_blocks,
    input  wire [3:0]  shadow_format,
    input  wire [7:0]  shadow_sosf_index,
    input  wire [17:0] shadow_scramble_ref,
    input  wire [17:0] shadow_scramble_data,
    input  wire        shadow_invert,
    output wire [31:0] active_step,
    output wire [8:0]  active_blocks,
    output wire [3:0]  active_format,
    output wire [7:0]  active_sosf_index,
    output wire [17:0] active_scramble_ref,
    output wire [17:0] active_scramble_data,
    output wire        active_invert
);

    reg pending_q;
    reg ack_q;

    wire commit_copy = sf_start & pending_q & ~ack_q;
    wire copy = load_all | commit_copy;

    always @(posedge clk) begin
        if (rst) begin
            pending_q <= 1'b0;
            ack_q <= 1'b0;
        end else begin
            pending_q <= commit_pending;
            ack_q <= pending_q & (ack_q | commit_copy);
        end
    end

    assign commit_ack = ack_q;

    // Active registers
    reg [31:0] step_q;
    reg [8:0]  blocks_q;
    reg [3:0]  format_q;
    reg [7:0]  sosf_index_q;
    reg [17:0] scramble_ref_q;
    reg [17:0] scramble_data_q;
    reg        invert_q;
    wire       active_clock;

    clock_gate u_active_gate (
        .clk         (clk),
        .enable      (copy | rst),
        .test_enable (scan_en),
        .gated_clk   (active_clock)
    );

    always @(posedge active_clock) begin
        if (rst) begin
            step_q <= 32'h8000_0000;
            blocks_q <= 9'd415;
            format_q <= 4'd0;
            sosf_index_q <= 8'd0;
            scramble_ref_q <= 18'h00001;
            scramble_data_q <= 18'h00001;
            invert_q <= 1'b0;
        end else begin
            step_q <= shadow_step;
            blocks_q <= shadow_blocks;
            format_q <= shadow_format;
            sosf_index_q <= shadow_sosf_index;
            scramble_ref_q <= shadow_scramble_ref;
            scramble_data_q <= shadow_scramble_data;
            invert_q <= shadow_invert;
        end
    end

    assign active_step = step_q;
    assign active_blocks = blocks_q;
    assign active_format = format_q;
    assign active_sosf_index = sosf_index_q;
    assign active_scramble_ref = scramble_ref_q;
    assign active_scramble_data = scramble_data_q;
    assign active_invert = invert_q;

endmodule
