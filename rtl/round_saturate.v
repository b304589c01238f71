// Round half away from zero to Q1.11 and saturate, both components
module round_saturate (
    input  wire [26:0] sum_i,
    input  wire [26:0] sum_q,
    output wire [11:0] sample_i,
    output wire [11:0] sample_q
);

    // The saturation test looks at the value before the increment, so that both run side by side
    function [11:0] round_one;
        input [26:0] value;
        reg          round_up;
        reg [17:0]   whole;
        reg          in_range;
        reg          top_up;
        reg          bottom_up;
        reg          high;
        reg          low;
        begin
            round_up = value[8] & (~value[26] | (|value[7:0]));
            whole = value[26:9];
            in_range = (whole[17:11] == 7'b0000000) | (whole[17:11] == 7'b1111111);
            top_up = (whole[17:0] == 18'h007ff) & round_up;
            bottom_up = (whole[17:0] == 18'h3f7ff) & round_up;
            high = ~whole[17] & (~in_range | top_up);
            low = whole[17] & ~in_range & ~bottom_up;
            if (high) begin
                round_one = 12'h7ff;
            end else if (low) begin
                round_one = 12'h800;
            end else begin
                round_one = whole[11:0] + {11'd0, round_up};
            end
        end
    endfunction

    assign sample_i = round_one(sum_i);
    assign sample_q = round_one(sum_q);

endmodule
