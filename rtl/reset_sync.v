// Two-stage reset synchronizer; the output is active high
module reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    output wire reset_out
);

    reg stage1_q;
    reg stage2_q;

    always @(posedge clk) begin
        stage1_q <= ~reset_n_in;
        stage2_q <= stage1_q;
    end

    assign reset_out = stage2_q;

endmodule
