// Field generator of the superframe assembler: turns pair commands into symbol pairs.
// The command waits three stages for the frame buffer's read data. The SOSF, SFFI or PL header bits
// are found in the third stage, and the fourth forms the pair from them in pi/2-BPSK, from the
// pilot symbol, zero, or the payload gearbox. The gearbox keeps the last two symbols of the
// previous word, because three symbols per word meet two per pair and the pattern repeats every
// three pairs.
module sf_field_gen (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        cmd_valid,
    input  wire [2:0]  cmd_kind,
    input  wire [7:0]  cmd_index,
    input  wire [1:0]  cmd_phase,
    input  wire        cmd_half,
    input  wire        cmd_sof,
    input  wire        cmd_last,
    input  wire        cmd_ref,
    input  wire [6:0]  frame_pls,
    input  wire        frame_chosen,
    input  wire [7:0]  sosf_index,
    input  wire [3:0]  sf_format,
    input  wire [63:0] read_data,
    output wire        gen_valid,
    output wire [19:0] gen_sym0,
    output wire [19:0] gen_sym1,
    output wire        gen_sof,
    output wire        gen_last,
    output wire        gen_ref
);

    localparam [2:0] KIND_ZERO   = 3'd0;
    localparam [2:0] KIND_PILOT  = 3'd1;
    localparam [2:0] KIND_SOSF   = 3'd2;
    localparam [2:0] KIND_SFFI   = 3'd3;
    localparam [2:0] KIND_HEADER = 3'd4;
    localparam [2:0] KIND_DATA   = 3'd5;

    localparam [25:0] SOF = 26'h18D_2E82;
    localparam [9:0]  PLUS_A = 10'd362;
    localparam [9:0]  MINUS_A = 10'h296;
    localparam [19:0] PILOT_SYMBOL = {PLUS_A, PLUS_A};

    // Command delay to meet the read data
    localparam WIDTH = 18;

    wire [WIDTH-1:0] command = {cmd_kind, cmd_index, cmd_phase, cmd_half, cmd_sof, cmd_last, cmd_ref, cmd_valid};
    reg  [WIDTH-1:0] command_2_q;
    reg  [WIDTH-1:0] command_3_q;
    reg  [9:0]       command_4_q;

    always @(posedge clk) begin
        if (rst) begin
            command_2_q <= {WIDTH{1'b0}};
            command_3_q <= {WIDTH{1'b0}};
            command_4_q <= 10'd0;
        end else begin
            command_2_q <= command;
            command_3_q <= command_2_q;
            command_4_q <= {command_3_q[17:15], command_3_q[6:0]};
        end
    end

    // The chip or header bits are found in the third stage, the symbols in the fourth
    wire [2:0] kind_3 = command_3_q[17:15];
    wire [7:0] index = command_3_q[14:7];
    wire [2:0] kind = command_4_q[9:7];
    wire [1:0] phase = command_4_q[6:5];
    wire       half = command_4_q[4];
    wire       sof = command_4_q[3];
    wire       last = command_4_q[2];
    wire       use_reference = command_4_q[1];
    wire       valid = command_4_q[0];

    // PL header bits in send order
    reg  [63:0] plsc_q;
    wire [63:0] plsc;

    plsc_encoder u_plsc (
        .pls_code (frame_pls),
        .plsc     (plsc)
    );

    wire plsc_clock;

    clock_gate u_plsc_gate (
        .clk         (clk),
        .enable      (frame_chosen | rst),
        .test_enable (scan_en),
        .gated_clk   (plsc_clock)
    );

    always @(posedge plsc_clock) begin
        if (rst) begin
            plsc_q <= 64'd0;
        end else begin
            plsc_q <= plsc;
        end
    end

    wire [89:0]  header_bits = {SOF, plsc_q};
    wire [127:0] header_order;

    genvar i;
    generate
        for (i = 0; i < 90; i = i + 1) begin : g_order
            assign header_order[i] = header_bits[89-i];
        end
    endgenerate

    assign header_order[127:90] = 38'd0;

    wire [1:0] header_pair = header_order[2*index[5:0] +: 2];

    // SOSF chips: one Walsh-Hadamard row, then 14 zero chips from chip 256 on
    wire [7:0] chip_even = {index[6:0], 1'b0};
    wire [7:0] chip_odd = {index[6:0], 1'b1};
    wire       sosf_even = ~index[7] & ^(sosf_index & chip_even);
    wire       sosf_odd = ~index[7] & ^(sosf_index & chip_odd);

    // SFFI chips
    wire [7:0] sffi_row = {sf_format, 4'hF};
    wire       sffi_even = ^(sffi_row & chip_even);
    wire       sffi_odd = ^(sffi_row & chip_odd);

    reg bit_even;
    reg bit_odd;
    reg bit_even_q;
    reg bit_odd_q;

    always @(*) begin
        case (kind_3)
            KIND_SOSF: begin
                bit_even = sosf_even;
                bit_odd = sosf_odd;
            end
            KIND_SFFI: begin
                bit_even = sffi_even;
                bit_odd = sffi_odd;
            end
            KIND_HEADER: begin
                bit_even = header_pair[0];
                bit_odd = header_pair[1];
            end
            default: begin
                bit_even = 1'b0;
                bit_odd = 1'b0;
            end
        endcase
    end

    always @(posedge clk) begin
        bit_even_q <= bit_even;
        bit_odd_q <= bit_odd;
    end

    // pi/2-BPSK: (v, v) on the even index, (-v, v) on the odd one
    wire [9:0]  value_even = bit_even_q ? MINUS_A : PLUS_A;
    wire [9:0]  value_odd = bit_odd_q ? MINUS_A : PLUS_A;
    wire [9:0]  negated_odd = bit_odd_q ? PLUS_A : MINUS_A;
    wire [19:0] bpsk_sym0 = {value_even, value_even};
    wire [19:0] bpsk_sym1 = {negated_odd, value_odd};

    // Payload gearbox
    reg  [39:0] carry_q;
    wire [19:0] word_sym0 = read_data[19:0];
    wire [19:0] word_sym1 = read_data[39:20];
    wire [19:0] carry_sym1 = carry_q[19:0];
    wire [19:0] carry_sym2 = carry_q[39:20];
    wire        is_data = valid & (kind == KIND_DATA);
    wire        carry_load = is_data & (phase != 2'd2) & ~half;

    wire carry_clock;

    clock_gate u_carry_gate (
        .clk         (clk),
        .enable      (carry_load | rst),
        .test_enable (scan_en),
        .gated_clk   (carry_clock)
    );

    always @(posedge carry_clock) begin
        if (rst) begin
            carry_q <= 40'd0;
        end else begin
            carry_q <= read_data[59:20];
        end
    end

    reg [19:0] data_sym0;
    reg [19:0] data_sym1;

    always @(*) begin
        case (phase)
            2'd0: begin
                data_sym0 = word_sym0;
                data_sym1 = word_sym1;
            end
            2'd1: begin
                data_sym0 = carry_sym2;
                data_sym1 = half ? PILOT_SYMBOL : word_sym0;
            end
            default: begin
                data_sym0 = carry_sym1;
                data_sym1 = carry_sym2;
            end
        endcase
    end

    // Pair out
    reg [19:0] sym0;
    reg [19:0] sym1;

    always @(*) begin
        case (kind)
            KIND_ZERO: begin
                sym0 = 20'd0;
                sym1 = 20'd0;
            end
            KIND_PILOT: begin
                sym0 = PILOT_SYMBOL;
                sym1 = PILOT_SYMBOL;
            end
            KIND_DATA: begin
                sym0 = data_sym0;
                sym1 = data_sym1;
            end
            default: begin
                sym0 = bpsk_sym0;
                sym1 = bpsk_sym1;
            end
        endcase
    end

    reg        gen_valid_q;
    reg [19:0] gen_sym0_q;
    reg [19:0] gen_sym1_q;
    reg        gen_sof_q;
    reg        gen_last_q;
    reg        gen_ref_q;

    always @(posedge clk) begin
        if (rst) begin
            gen_valid_q <= 1'b0;
            gen_sof_q <= 1'b0;
            gen_last_q <= 1'b0;
        end else begin
            gen_valid_q <= valid;
            gen_sof_q <= valid & sof;
            gen_last_q <= valid & last;
        end
    end

    wire pair_clock;

    clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (valid | rst),
        .test_enable (scan_en),
        .gated_clk   (pair_clock)
    );

    always @(posedge pair_clock) begin
        if (rst) begin
            gen_sym0_q <= 20'd0;
            gen_sym1_q <= 20'd0;
            gen_ref_q <= 1'b0;
        end else begin
            gen_sym0_q <= sym0;
            gen_sym1_q <= sym1;
            gen_ref_q <= use_reference;
        end
    end

    assign gen_valid = gen_valid_q;
    assign gen_sym0 = gen_sym0_q;
    assign gen_sym1 = gen_sym1_q;
    assign gen_sof = gen_sof_q;
    assign gen_last = gen_last_q;
    assign gen_ref = gen_ref_q;

endmodule
