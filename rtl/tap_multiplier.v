// One tap of a shaper lane, the coefficient times the I and the Q symbol.
// Each symbol is Booth radix-4 recoded, so each product has five partial products of the coefficient
// and a row of negation bits. M1 compresses these six rows to a carry-save pair in three 3:2 levels,
// and M2 adds the pair and the sign-extension constant to the 22-bit product.
module tap_multiplier (
    input  wire        clk,
    input  wire [11:0] coefficient,
    input  wire [9:0]  sym_i,
    input  wire [9:0]  sym_q,
    output wire [21:0] product_i,
    output wire [21:0] product_q
);

    // Sum of the -2^(12+2j) terms that replace the sign extension of each partial product
    localparam [21:0] SIGN_CONSTANT = 22'h2ab000;

    // Partial product of one Booth digit, shifted to its weight, with its sign bit inverted
    function [21:0] booth_row;
        input [11:0] multiplicand;
        input [2:0]  digit;
        input integer position;
        reg          one;
        reg          two;
        reg          negative;
        reg [12:0]   wide;
        reg [12:0]   partial;
        begin
            one = digit[1] ^ digit[0];
            two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
            negative = digit[2];
            wide = {multiplicand[11], multiplicand};
            partial = (({13{one}} & wide) | ({13{two}} & {wide[11:0], 1'b0})) ^ {13{negative}};
            booth_row = {9'd0, ~partial[12], partial[11:0]} << position;
        end
    endfunction

    function [21:0] csa_sum;
        input [21:0] a;
        input [21:0] b;
        input [21:0] c;
        begin
            csa_sum = a ^ b ^ c;
        end
    endfunction

    function [21:0] csa_carry;
        input [21:0] a;
        input [21:0] b;
        input [21:0] c;
        begin
            csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    // Coefficient copy
    reg [11:0] coef_q;

    always @(posedge clk) begin
        coef_q <= coefficient;
    end

    // Rows, I (row 5 holds the negation bits of all five digits)
    wire [21:0] row0_i = booth_row(coef_q, {sym_i[1], sym_i[0], 1'b0}, 0);
    wire [21:0] row1_i = booth_row(coef_q, sym_i[3:1], 2);
    wire [21:0] row2_i = booth_row(coef_q, sym_i[5:3], 4);
    wire [21:0] row3_i = booth_row(coef_q, sym_i[7:5], 6);
    wire [21:0] row4_i = booth_row(coef_q, sym_i[9:7], 8);
    wire [21:0] row5_i = {13'd0, sym_i[9], 1'b0, sym_i[7], 1'b0, sym_i[5], 1'b0, sym_i[3], 1'b0, sym_i[1]};

    // Rows, Q
    wire [21:0] row0_q = booth_row(coef_q, {sym_q[1], sym_q[0], 1'b0}, 0);
    wire [21:0] row1_q = booth_row(coef_q, sym_q[3:1], 2);
    wire [21:0] row2_q = booth_row(coef_q, sym_q[5:3], 4);
    wire [21:0] row3_q = booth_row(coef_q, sym_q[7:5], 6);
    wire [21:0] row4_q = booth_row(coef_q, sym_q[9:7], 8);
    wire [21:0] row5_q = {13'd0, sym_q[9], 1'b0, sym_q[7], 1'b0, sym_q[5], 1'b0, sym_q[3], 1'b0, sym_q[1]};

    // Compression, I
    wire [21:0] level1a_sum_i = csa_sum(row0_i, row3_i, row5_i);
    wire [21:0] level1a_carry_i = csa_carry(row0_i, row3_i, row5_i);
    wire [21:0] level1b_sum_i = csa_sum(row1_i, row2_i, row4_i);
    wire [21:0] level1b_carry_i = csa_carry(row1_i, row2_i, row4_i);
    wire [21:0] level2_sum_i = csa_sum(level1a_sum_i, level1a_carry_i, level1b_carry_i);
    wire [21:0] level2_carry_i = csa_carry(level1a_sum_i, level1a_carry_i, level1b_carry_i);
    wire [21:0] level3_sum_i = csa_sum(level2_sum_i, level2_carry_i, level1b_sum_i);
    wire [21:0] level3_carry_i = csa_carry(level2_sum_i, level2_carry_i, level1b_sum_i);

    // Compression, Q
    wire [21:0] level1a_sum_q = csa_sum(row0_q, row3_q, row5_q);
    wire [21:0] level1a_carry_q = csa_carry(row0_q, row3_q, row5_q);
    wire [21:0] level1b_sum_q = csa_sum(row1_q, row2_q, row4_q);
    wire [21:0] level1b_carry_q = csa_carry(row1_q, row2_q, row4_q);
    wire [21:0] level2_sum_q = csa_sum(level1a_sum_q, level1a_carry_q, level1b_carry_q);
    wire [21:0] level2_carry_q = csa_carry(level1a_sum_q, level1a_carry_q, level1b_carry_q);
    wire [21:0] level3_sum_q = csa_sum(level2_sum_q, level2_carry_q, level1b_sum_q);
    wire [21:0] level3_carry_q = csa_carry(level2_sum_q, level2_carry_q, level1b_sum_q);

    // Stage M1
    // Only sum bits 20:0 and carry bits 19:3 can be set, so only these are kept.
    wire unused_i = ^{level3_sum_i[21], level3_carry_i[21:20], level3_carry_i[2:0]};
    wire unused_q = ^{level3_sum_q[21], level3_carry_q[21:20], level3_carry_q[2:0]};
    reg [20:0] pp_sum_i_q;
    reg [19:3] pp_carry_i_q;
    reg [20:0] pp_sum_q_q;
    reg [19:3] pp_carry_q_q;

    always @(posedge clk) begin
        pp_sum_i_q <= level3_sum_i[20:0];
        pp_carry_i_q <= level3_carry_i[19:3];
        pp_sum_q_q <= level3_sum_q[20:0];
        pp_carry_q_q <= level3_carry_q[19:3];
    end

    // Stage M2
    reg [21:0] prod_i_q;
    reg [21:0] prod_q_q;

    always @(posedge clk) begin
        prod_i_q <= {1'b0, pp_sum_i_q} + {2'b00, pp_carry_i_q, 3'b000} + SIGN_CONSTANT;
        prod_q_q <= {1'b0, pp_sum_q_q} + {2'b00, pp_carry_q_q, 3'b000} + SIGN_CONSTANT;
    end

    assign product_i = prod_i_q;
    assign product_q = prod_q_q;

endmodule
