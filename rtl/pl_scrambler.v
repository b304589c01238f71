// PL scrambler: complex Gold-code scrambling of two symbols per cycle.
// Two generators run side by side, the reference one for the SOSF, SFFI and superframe-aligned
// pilot fields and the payload one for the PL stream. They share the y register, since both
// start y at all ones and step it alike. Each pair steps both generators twice, and the first pair
// of a superframe starts them from the active initial states, and takes the active spectral
// inversion with them. The rotation and the conjugate are applied one stage later.
module pl_scrambler (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire [17:0] seed_ref,
    input  wire [17:0] seed_data,
    input  wire        invert,
    input  wire        in_valid,
    input  wire [19:0] in_sym0,
    input  wire [19:0] in_sym1,
    input  wire        in_sof,
    input  wire        in_last,
    input  wire        in_ref,
    output wire        out_valid,
    output wire [19:0] out_sym0,
    output wire [19:0] out_sym1,
    output wire        out_sof,
    output wire        out_last
);

    reg [17:0] x_ref_q;
    reg [17:0] x_data_q;
    reg [17:0] y_q;

    // State of the first symbol of the pair
    wire [17:0] x_ref = in_sof ? seed_ref : x_ref_q;
    wire [17:0] x_data = in_sof ? seed_data : x_data_q;
    wire [17:0] y = in_sof ? 18'h3FFFF : y_q;

    // State of the second symbol
    wire [17:0] x_ref_1 = {x_ref[0] ^ x_ref[7], x_ref[17:1]};
    wire [17:0] x_data_1 = {x_data[0] ^ x_data[7], x_data[17:1]};
    wire [17:0] y_1 = {y[0] ^ y[5] ^ y[7] ^ y[10], y[17:1]};

    // State of the next pair
    wire [17:0] x_ref_2 = {x_ref_1[0] ^ x_ref_1[7], x_ref_1[17:1]};
    wire [17:0] x_data_2 = {x_data_1[0] ^ x_data_1[7], x_data_1[17:1]};
    wire [17:0] y_2 = {y_1[0] ^ y_1[5] ^ y_1[7] ^ y_1[10], y_1[17:1]};

    // Rotation index R = 2 zq + zi
    wire y_term_0 = y[5] ^ y[6] ^ y[8] ^ y[9] ^ y[10] ^ y[11] ^ y[12] ^ y[13] ^ y[14] ^ y[15];
    wire y_term_1 = y_1[5] ^ y_1[6] ^ y_1[8] ^ y_1[9] ^ y_1[10] ^ y_1[11] ^ y_1[12] ^ y_1[13] ^ y_1[14] ^ y_1[15];

    wire [1:0] rotation_ref_0 = {x_ref[4] ^ x_ref[6] ^ x_ref[15] ^ y_term_0, x_ref[0] ^ y[0]};
    wire [1:0] rotation_data_0 = {x_data[4] ^ x_data[6] ^ x_data[15] ^ y_term_0, x_data[0] ^ y[0]};
    wire [1:0] rotation_ref_1 = {x_ref_1[4] ^ x_ref_1[6] ^ x_ref_1[15] ^ y_term_1, x_ref_1[0] ^ y_1[0]};
    wire [1:0] rotation_data_1 = {x_data_1[4] ^ x_data_1[6] ^ x_data_1[15] ^ y_term_1, x_data_1[0] ^ y_1[0]};

    wire state_clock;

    clock_gate u_state_gate (
        .clk         (clk),
        .enable      (in_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (state_clock)
    );

    always @(posedge state_clock) begin
        if (rst) begin
            x_ref_q <= 18'h00001;
            x_data_q <= 18'h00001;
            y_q <= 18'h3FFFF;
        end else begin
            x_ref_q <= x_ref_2;
            x_data_q <= x_data_2;
            y_q <= y_2;
        end
    end

    // Rotation stage
    reg        valid_q;
    reg        sof_q;
    reg        last_q;
    reg [1:0]  rotation_0_q;
    reg [1:0]  rotation_1_q;
    reg [19:0] sym0_q;
    reg [19:0] sym1_q;
    reg        invert_q;

    always @(posedge clk) begin
        if (rst) begin
            valid_q <= 1'b0;
            sof_q <= 1'b0;
            last_q <= 1'b0;
        end else begin
            valid_q <= in_valid;
            sof_q <= in_valid & in_sof;
            last_q <= in_valid & in_last;
        end
    end

    wire rotation_clock;

    clock_gate u_rotation_gate (
        .clk         (clk),
        .enable      (in_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (rotation_clock)
    );

    always @(posedge rotation_clock) begin
        if (rst) begin
            rotation_0_q <= 2'd0;
            rotation_1_q <= 2'd0;
            sym0_q <= 20'd0;
            sym1_q <= 20'd0;
            invert_q <= 1'b0;
        end else begin
            rotation_0_q <= in_ref ? rotation_ref_0 : rotation_data_0;
            rotation_1_q <= in_ref ? rotation_ref_1 : rotation_data_1;
            sym0_q <= in_sym0;
            sym1_q <= in_sym1;
            invert_q <= in_sof ? invert : invert_q;
        end
    end

    wire [19:0] rotated_0;
    wire [19:0] rotated_1;

    symbol_rotate u_rotate_0 (
        .rotation  (rotation_0_q),
        .conjugate (invert_q),
        .symbol    (sym0_q),
        .rotated   (rotated_0)
    );

    symbol_rotate u_rotate_1 (
        .rotation  (rotation_1_q),
        .conjugate (invert_q),
        .symbol    (sym1_q),
        .rotated   (rotated_1)
    );

    // Output register
    reg        out_valid_q;
    reg        out_sof_q;
    reg        out_last_q;
    reg [19:0] out_sym0_q;
    reg [19:0] out_sym1_q;

    always @(posedge clk) begin
        if (rst) begin
            out_valid_q <= 1'b0;
            out_sof_q <= 1'b0;
            out_last_q <= 1'b0;
        end else begin
            out_valid_q <= valid_q;
            out_sof_q <= sof_q;
            out_last_q <= last_q;
        end
    end

    wire output_clock;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (valid_q | rst),
        .test_enable (scan_en),
        .gated_clk   (output_clock)
    );

    always @(posedge output_clock) begin
        if (rst) begin
            out_sym0_q <= 20'd0;
            out_sym1_q <= 20'd0;
        end else begin
            out_sym0_q <= rotated_0;
            out_sym1_q <= rotated_1;
        end
    end

    assign out_valid = out_valid_q;
    assign out_sym0 = out_sym0_q;
    assign out_sym1 = out_sym1_q;
    assign out_sof = out_sof_q;
    assign out_last = out_last_q;

endmodule
