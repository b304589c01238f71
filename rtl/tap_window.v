// Tap window of one lane, TAPS symbols with tap 0 the newest.
// Each cycle the window moves by zero, one or two symbols, refilled from the two oldest symbols of the
// lane's queue. The select is one-hot (hold, one, two) from registers in the NCO, one copy for each
// pair of taps, and nothing but the AND-OR mux sits between those registers and the taps. An all-zero
// select clears the window.
module tap_window #(
    parameter TAPS = 16
) (
    input  wire                  clk,
    input  wire [3*(TAPS/2)-1:0] select,
    input  wire [19:0]           head0,
    input  wire [19:0]           head1,
    output wire [20*TAPS-1:0]    taps
);

    genvar t;

    generate
        for (t = 0; t < TAPS; t = t + 1) begin : g_tap
            wire [2:0]  choice = select[3*(t/2) +: 3];
            wire [19:0] from_one;
            wire [19:0] from_two;
            reg  [9:0]  sym_i_q;
            reg  [9:0]  sym_q_q;

            // Sources for a move of one and of two
            if (t == 0) begin : g_first
                assign from_one = head0;
                assign from_two = head1;
            end else if (t == 1) begin : g_second
                assign from_one = taps[19:0];
                assign from_two = head0;
            end else begin : g_rest
                assign from_one = taps[20*(t-1) +: 20];
                assign from_two = taps[20*(t-2) +: 20];
            end

            always @(posedge clk) begin
                sym_i_q <= ({10{choice[0]}} & sym_i_q) | ({10{choice[1]}} & from_one[19:10]) | ({10{choice[2]}} & from_two[19:10]);
                sym_q_q <= ({10{choice[0]}} & sym_q_q) | ({10{choice[1]}} & from_one[9:0]) | ({10{choice[2]}} & from_two[9:0]);
            end

            assign taps[20*t +: 20] = {sym_i_q, sym_q_q};
        end
    endgenerate

endmodule
