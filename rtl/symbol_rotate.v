// Rotation of one symbol by R x 90 degrees, then its conjugate where asked; the clamped input range
// keeps every negation exact.
module symbol_rotate (
    input  wire [1:0]  rotation,
    input  wire        conjugate,
    input  wire [19:0] symbol,
    output wire [19:0] rotated
);

    wire [9:0] i = symbol[19:10];
    wire [9:0] q = symbol[9:0];
    wire [9:0] minus_i = -i;
    wire [9:0] minus_q = -q;

    reg [9:0] rotated_i;
    reg [9:0] rotated_q;

    always @(*) begin
        case (rotation)
            2'd0: rotated_i = i;
            2'd1: rotated_i = minus_q;
            2'd2: rotated_i = minus_i;
            default: rotated_i = q;
        endcase
    end

    // The conjugate's Q is the Q of the rotation by a further 180 degrees
    wire [1:0] q_rotation = {rotation[1] ^ conjugate, rotation[0]};

    always @(*) begin
        case (q_rotation)
            2'd0: rotated_q = q;
            2'd1: rotated_q = i;
            2'd2: rotated_q = minus_q;
            default: rotated_q = minus_i;
        endcase
    end

    assign rotated = {rotated_i, rotated_q};

endmodule
