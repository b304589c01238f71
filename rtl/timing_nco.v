// Timing NCO, a 32-bit phase accumulator that makes two output phases per cycle.
// Phase 0 is acc + step and phase 1 is acc + 2 * step, and their carries out of bit 31 tell how far
// each lane's window moves. The coefficient rows leave at once, while the window selects pass two more
// register stages so that they meet the coefficients read from the SRAM. The last stage is copied once
// for every pair of taps and every pair of queue entries, to keep the fan-out of each copy low.
module timing_nco #(
    parameter TAPS = 16,
    parameter QUEUE_DEPTH = 16
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   test_enable,
    input  wire                   start,
    input  wire [31:0]            start_step,
    input  wire                   step_load,
    input  wire [31:0]            step_value,
    input  wire                   run,
    input  wire                   pair_made,
    output wire                   carry0,
    output wire [1:0]             advance,
    output wire [5:0]             row0,
    output wire [5:0]             row1,
    output wire [3*(TAPS/2)-1:0]  select_window0,
    output wire [3*(TAPS/2)-1:0]  select_window1,
    output wire [QUEUE_DEPTH-1:0] select_queue0,
    output wire [QUEUE_DEPTH-1:0] select_queue1,
    output wire [1:0]             pop_next0,
    output wire [1:0]             pop_next1
);

    localparam COPIES = TAPS / 2;

    // Accumulator and step
    reg  [31:0] acc_q;
    reg  [31:0] step_q;
    wire [32:0] sum0 = {1'b0, acc_q} + {1'b0, step_q};
    wire [33:0] sum1 = {2'b00, acc_q} + {1'b0, step_q, 1'b0};

    // Phase 0 itself is needed only as its carry and its row
    wire unused_phase0 = ^sum0[25:0];

    // The accumulator returns to zero whenever the NCO stops, which keeps its loop to one adder
    // and an AND
    wire stepping = run & ~start & ~rst;

    always @(posedge clk) begin
        acc_q <= sum1[31:0] & {32{stepping}};
    end

    // Step, on its own gated clock
    wire clk_step;

    clock_gate u_gate_step (
        .clk         (clk),
        .enable      (start | rst | step_load),
        .test_enable (test_enable),
        .gated_clk   (clk_step)
    );

    always @(posedge clk_step) begin
        if (start) begin
            step_q <= start_step;
        end else if (rst) begin
            step_q <= 32'h8000_0000;
        end else begin
            step_q <= step_value;
        end
    end

    // Carries
    wire carry1 = sum1[33] | (sum1[32] & ~sum0[32]);
    reg  carry1_last_q;
    wire [1:0] advance0 = {1'b0, carry1_last_q} + {1'b0, sum0[32]};

    assign carry0 = sum0[32];
    assign advance = sum1[33:32];

    always @(posedge clk) begin
        if (start | rst) begin
            carry1_last_q <= 1'b0;
        end else if (pair_made) begin
            carry1_last_q <= carry1;
        end
    end

    // Coefficient rows
    reg [5:0] row0_q;
    reg [5:0] row1_q;

    always @(posedge clk) begin
        row0_q <= sum0[31:26];
        row1_q <= sum1[31:26];
    end

    assign row0 = row0_q;
    assign row1 = row1_q;

    // Window selects, one-hot (hold, one, two), all zero while no pair is made
    wire [2:0] choice0 = pair_made ? {advance0 == 2'd2, advance0 == 2'd1, advance0 == 2'd0} : 3'b000;
    wire [2:0] choice1 = pair_made ? {advance == 2'd2, advance == 2'd1, advance == 2'd0} : 3'b000;
    reg  [2:0] select0_stage1_q;
    reg  [2:0] select1_stage1_q;
    reg  [2:0] select0_stage2_q;
    reg  [2:0] select1_stage2_q;

    always @(posedge clk) begin
        if (start | rst) begin
            select0_stage1_q <= 3'b000;
            select1_stage1_q <= 3'b000;
            select0_stage2_q <= 3'b000;
            select1_stage2_q <= 3'b000;
        end else begin
            select0_stage1_q <= choice0;
            select1_stage1_q <= choice1;
            select0_stage2_q <= select0_stage1_q;
            select1_stage2_q <= select1_stage1_q;
        end
    end

    // Copies of the last stage
    // They take no reset of their own: the stage before them is cleared, and they follow it one
    // cycle later, long before a reset or a fill ends.
    reg [3*COPIES-1:0]    select_window0_q;
    reg [3*COPIES-1:0]    select_window1_q;
    reg [QUEUE_DEPTH-1:0] select_queue0_q;
    reg [QUEUE_DEPTH-1:0] select_queue1_q;

    always @(posedge clk) begin
        select_window0_q <= {COPIES{select0_stage2_q}};
        select_window1_q <= {COPIES{select1_stage2_q}};
        select_queue0_q <= {(QUEUE_DEPTH/2){select0_stage2_q[2:1]}};
        select_queue1_q <= {(QUEUE_DEPTH/2){select1_stage2_q[2:1]}};
    end

    assign select_window0 = select_window0_q;
    assign select_window1 = select_window1_q;
    assign select_queue0 = select_queue0_q;
    assign select_queue1 = select_queue1_q;

    // The queues' pops of the next cycle
    assign pop_next0 = select0_stage2_q[2:1];
    assign pop_next1 = select1_stage2_q[2:1];

endmodule
