// Rotation of one symbol by R x 90 degrees; the clamped input range keeps every negation exact.
module symbol_rotate (
    input  wire [1:0]  rotation,
    input  wire [19:0] symbol,
    output reg  [19:0] rotated
);

    wire [9:0] i = symbol[19:10];
    wire [9:0] q = symbol[9:0];
    wire [9:0] minus_i = -i;
    wire [9:0] minus_q = -q;

    always @(*) begin
        case (rotation)
            2'd0: rotated = {i, q};
            2'd1: rotated = {minus_q, i};
            2'd2: rotated = {minus_i, minus_q};
            default: rotated = {q, minus_i};
        endcase
    end

endmodule
