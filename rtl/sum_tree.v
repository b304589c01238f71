// Full-precision sum of the TAPS products of a lane, for I and Q.
// Each signed product enters with its sign bit inverted, which makes it an unsigned 22-bit row, and
// the TAPS * 2^21 that this adds is taken off again in the final adder. S1 reduces the rows to four
// with 3:2 levels, S2 reduces those to two, and S3 adds them. Every carry-save row keeps only the bit
// range that can be set, so no register holds a constant.
module sum_tree #(
    parameter TAPS = 16
) (
    input  wire               clk,
    input  wire [22*TAPS-1:0] products_i,
    input  wire [22*TAPS-1:0] products_q,
    output wire [26:0]        sum_i,
    output wire [26:0]        sum_q
);

    localparam WIDTH = 27;

    // Rows left after a number of 3:2 levels
    function integer rows_after;
        input integer levels;
        integer level;
        begin
            rows_after = TAPS;
            for (level = 0; level < levels; level = level + 1) begin
                rows_after = rows_after - rows_after / 3;
            end
        end
    endfunction

    function integer levels_to;
        input integer target;
        begin
            levels_to = 0;
            while (rows_after(levels_to) > target) begin
                levels_to = levels_to + 1;
            end
        end
    endfunction

    function integer min3;
        input integer a;
        input integer b;
        input integer c;
        begin
            min3 = (a < b) ? ((a < c) ? a : c) : ((b < c) ? b : c);
        end
    endfunction

    function integer max3;
        input integer a;
        input integer b;
        input integer c;
        begin
            max3 = (a > b) ? ((a > c) ? a : c) : ((b > c) ? b : c);
        end
    endfunction

    function integer mid3;
        input integer a;
        input integer b;
        input integer c;
        begin
            mid3 = a + b + c - min3(a, b, c) - max3(a, b, c);
        end
    endfunction

    // Lowest (upper = 0) or highest (upper = 1) bit that a row can set after a number of levels.
    // It follows the grouping of the generate loops below: rows 3g to 3g+2 give rows 2g and 2g+1,
    // and the rows left over move down behind them.
    function integer row_bound;
        input integer levels;
        input integer row_number;
        input integer upper;
        reg [1023:0] low;
        reg [1023:0] high;
        reg [1023:0] next_low;
        reg [1023:0] next_high;
        integer level;
        integer count;
        integer group;
        integer index;
        integer a;
        integer b;
        integer c;
        integer carry_high;
        begin
            low = 1024'd0;
            high = 1024'd0;
            for (index = 0; index < 32; index = index + 1) begin
                high[32*index +: 32] = 21;
            end
            count = TAPS;
            for (level = 0; level < levels; level = level + 1) begin
                next_low = low;
                next_high = high;
                for (group = 0; group < count / 3; group = group + 1) begin
                    a = low[32*(3*group) +: 32];
                    b = low[32*(3*group+1) +: 32];
                    c = low[32*(3*group+2) +: 32];
                    next_low[32*(2*group) +: 32] = min3(a, b, c);
                    next_low[32*(2*group+1) +: 32] = mid3(a, b, c) + 1;
                    a = high[32*(3*group) +: 32];
                    b = high[32*(3*group+1) +: 32];
                    c = high[32*(3*group+2) +: 32];
                    carry_high = mid3(a, b, c) + 1;
                    next_high[32*(2*group) +: 32] = max3(a, b, c);
                    next_high[32*(2*group+1) +: 32] = (carry_high > WIDTH - 1) ? WIDTH - 1 : carry_high;
                end
                for (index = 3 * (count / 3); index < count; index = index + 1) begin
                    next_low[32*(index-count/3) +: 32] = low[32*index +: 32];
                    next_high[32*(index-count/3) +: 32] = high[32*index +: 32];
                end
                low = next_low;
                high = next_high;
                count = count - count / 3;
            end
            row_bound = (upper != 0) ? high[32*row_number +: 32] : low[32*row_number +: 32];
        end
    endfunction

    localparam S1_LEVELS = levels_to(4);
    localparam LEVELS = S1_LEVELS + 2;
    localparam integer OFFSET_VALUE = (1 << WIDTH) - TAPS * (1 << 21);
    localparam [WIDTH-1:0] OFFSET = OFFSET_VALUE[WIDTH-1:0];

    genvar part;
    genvar level;
    genvar group;
    genvar index;

    generate
        for (part = 0; part < 2; part = part + 1) begin : g_part
            wire [22*TAPS-1:0] products = (part == 0) ? products_i : products_q;

            // Levels of 3:2 compression
            for (level = 0; level < LEVELS; level = level + 1) begin : g_level
                localparam COUNT = rows_after(level);
                localparam GROUPS = COUNT / 3;
                wire [WIDTH*COUNT-1:0] level_in;
                wire [WIDTH*rows_after(level+1)-1:0] level_result;

                if (level == 0) begin : g_products
                    for (index = 0; index < TAPS; index = index + 1) begin : g_row
                        assign level_in[WIDTH*index +: WIDTH] = {5'd0, ~products[22*index+21], products[22*index +: 21]};
                    end
                end else if (level == S1_LEVELS) begin : g_registered
                    assign level_in = {g_s1[3].expanded, g_s1[2].expanded, g_s1[1].expanded, g_s1[0].expanded};
                end else begin : g_chained
                    assign level_in = g_level[level-1].level_result;
                end

                for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                    wire [WIDTH-1:0] a = level_in[WIDTH*(3*group) +: WIDTH];
                    wire [WIDTH-1:0] b = level_in[WIDTH*(3*group+1) +: WIDTH];
                    wire [WIDTH-1:0] c = level_in[WIDTH*(3*group+2) +: WIDTH];
                    wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
                    assign level_result[WIDTH*(2*group) +: WIDTH] = a ^ b ^ c;
                    assign level_result[WIDTH*(2*group+1) +: WIDTH] = {majority, 1'b0};
                end

                for (index = 3 * GROUPS; index < COUNT; index = index + 1) begin : g_pass
                    assign level_result[WIDTH*(index-GROUPS) +: WIDTH] = level_in[WIDTH*index +: WIDTH];
                end
            end

            // Stage S1
            for (index = 0; index < 4; index = index + 1) begin : g_s1
                localparam LOW = row_bound(S1_LEVELS, index, 0);
                localparam HIGH = row_bound(S1_LEVELS, index, 1);
                localparam [WIDTH-1:0] KEEP = ((1 << (HIGH + 1)) - 1) & ~((1 << LOW) - 1);
                wire [WIDTH-1:0] row_full = g_level[S1_LEVELS-1].level_result[WIDTH*index +: WIDTH];
                wire [WIDTH-1:0] expanded;
                reg [HIGH:LOW] s1_row_q;

                always @(posedge clk) begin
                    s1_row_q <= row_full[HIGH:LOW];
                end

                // Bits outside the range are always zero
                wire unused_bits = ^(row_full & ~KEEP);

                assign expanded[HIGH:LOW] = s1_row_q;
                if (LOW > 0) begin : g_low
                    assign expanded[LOW-1:0] = {LOW{1'b0}};
                end
                if (HIGH < WIDTH - 1) begin : g_high
                    assign expanded[WIDTH-1:HIGH+1] = {(WIDTH-1-HIGH){1'b0}};
                end
            end

            // Stage S2
            for (index = 0; index < 2; index = index + 1) begin : g_s2
                localparam LOW = row_bound(LEVELS, index, 0);
                localparam HIGH = row_bound(LEVELS, index, 1);
                localparam [WIDTH-1:0] KEEP = ((1 << (HIGH + 1)) - 1) & ~((1 << LOW) - 1);
                wire [WIDTH-1:0] row_full = g_level[LEVELS-1].level_result[WIDTH*index +: WIDTH];
                wire [WIDTH-1:0] expanded;
                reg [HIGH:LOW] s2_row_q;

                always @(posedge clk) begin
                    s2_row_q <= row_full[HIGH:LOW];
                end

                // Bits outside the range are always zero
                wire unused_bits = ^(row_full & ~KEEP);

                assign expanded[HIGH:LOW] = s2_row_q;
                if (LOW > 0) begin : g_low
                    assign expanded[LOW-1:0] = {LOW{1'b0}};
                end
                if (HIGH < WIDTH - 1) begin : g_high
                    assign expanded[WIDTH-1:HIGH+1] = {(WIDTH-1-HIGH){1'b0}};
                end
            end

            // Stage S3
            reg [WIDTH-1:0] s3_sum_q;

            always @(posedge clk) begin
                s3_sum_q <= g_s2[0].expanded + g_s2[1].expanded + OFFSET;
            end
        end
    endgenerate

    assign sum_i = g_part[0].s3_sum_q;
    assign sum_q = g_part[1].s3_sum_q;

endmodule
