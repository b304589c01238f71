// PL signalling code of a PL header: the (64,7) code of the PLS code, then the fixed scrambling word.
// Bit 63 of the result is sent first.
module plsc_encoder (
    input  wire [6:0]  pls_code,
    output wire [63:0] plsc
);

    localparam [63:0] SCRAMBLE = 64'h719D_83C9_5342_2DFA;

    // b1 is the MSB of the PLS code and b7 its LSB
    wire b1 = pls_code[6];
    wire b2 = pls_code[5];
    wire b3 = pls_code[4];
    wire b4 = pls_code[3];
    wire b5 = pls_code[2];
    wire b6 = pls_code[1];
    wire b7 = pls_code[0];

    wire [31:0] y = ({32{b1}} & 32'h5555_5555)
                  ^ ({32{b2}} & 32'h3333_3333)
                  ^ ({32{b3}} & 32'h0F0F_0F0F)
                  ^ ({32{b4}} & 32'h00FF_00FF)
                  ^ ({32{b5}} & 32'h0000_FFFF)
                  ^ ({32{b6}} & 32'hFFFF_FFFF);

    // Each y bit is followed by its copy xor b7
    genvar j;
    generate
        for (j = 0; j < 32; j = j + 1) begin : g_pair
            assign plsc[63-2*j] = y[31-j] ^ SCRAMBLE[63-2*j];
            assign plsc[62-2*j] = y[31-j] ^ b7 ^ SCRAMBLE[62-2*j];
        end
    endgenerate

endmodule
