// Symbol queue of one lane, a shift register with entry 0 the oldest.
// Pairs are written behind the symbols that stay, and the tap window pops 0, 1 or 2 symbols a cycle
// straight from entries 0 and 1. Pops and writes are known a cycle ahead, so the count and the entry
// that each pair lands in are worked out a cycle early and registered. The room output counts the
// pairs already taken upstream and not yet written, so the queue never overflows.
module symbol_queue #(
    parameter DEPTH = 16
) (
    input  wire             clk,
    input  wire             clear,
    input  wire [DEPTH-1:0] pop,
    input  wire [1:0]       pop_next,
    input  wire             reserve,
    input  wire             write,
    input  wire             write_next,
    input  wire [19:0]      write_sym0,
    input  wire [19:0]      write_sym1,
    output wire             room,
    output wire [19:0]      head0,
    output wire [19:0]      head1
);

    // Occupancy after this cycle, and the entry that the next cycle's first symbol lands in (the
    // second lands in the entry above it)
    reg  [4:0]       count_after_q;
    reg  [1:0]       in_flight_q;
    reg  [DEPTH-1:0] take_q;
    wire [4:0]       pop_next_count = {3'd0, pop_next[1], pop_next[0]};
    wire [4:0]       base_next = count_after_q - pop_next_count;
    wire [4:0]       count_after_next = base_next + {3'd0, write_next, 1'b0};
    wire [1:0]       in_flight_left = in_flight_q - {1'b0, write};
    wire [1:0]       in_flight_next = in_flight_left + {1'b0, reserve};

    // Room for one more pair, with and without the pair taken in this cycle, chosen by the late
    // handshake
    wire [5:0] committed = {1'b0, count_after_q} + {3'd0, in_flight_left, 1'b0};
    wire       room_taken = (committed + 6'd4 <= DEPTH);
    wire       room_idle = (committed + 6'd2 <= DEPTH);

    assign room = reserve ? room_taken : room_idle;

    always @(posedge clk) begin
        if (clear) begin
            count_after_q <= 5'd0;
            in_flight_q <= 2'd0;
        end else begin
            count_after_q <= count_after_next;
            in_flight_q <= in_flight_next;
        end
    end

    genvar e;

    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_take
            always @(posedge clk) begin
                if (clear) begin
                    take_q[e] <= 1'b0;
                end else begin
                    take_q[e] <= write_next & (base_next == e);
                end
            end
        end
    endgenerate

    // Entries
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            // One copy of the pop (one, two) for each pair of entries, neither bit set to hold
            wire [1:0]  move = pop[2*(e/2) +: 2];
            wire        take_first = take_q[e];
            wire        take_second;
            wire [19:0] from_one;
            wire [19:0] from_two;
            wire [19:0] shifted;
            reg  [19:0] symbol_q;

            if (e == 0) begin : g_bottom
                assign take_second = 1'b0;
            end else begin : g_above
                assign take_second = take_q[e-1];
            end

            if (e + 2 < DEPTH) begin : g_inner
                assign from_one = g_entry[e+1].symbol_q;
                assign from_two = g_entry[e+2].symbol_q;
            end else if (e + 1 < DEPTH) begin : g_next_to_last
                assign from_one = g_entry[e+1].symbol_q;
                assign from_two = 20'd0;
            end else begin : g_last
                assign from_one = 20'd0;
                assign from_two = 20'd0;
            end

            assign shifted = move[1] ? from_two : (move[0] ? from_one : symbol_q);

            always @(posedge clk) begin
                if (take_first) begin
                    symbol_q <= write_sym0;
                end else if (take_second) begin
                    symbol_q <= write_sym1;
                end else begin
                    symbol_q <= shifted;
                end
            end
        end
    endgenerate

    assign head0 = g_entry[0].symbol_q;
    assign head1 = g_entry[1].symbol_q;

    // Underflow and overflow of the next cycle, and a write that was not announced
    always @(posedge clk) begin
        if (!clear) begin
            assert (pop_next_count <= count_after_q);
            assert ({1'b0, base_next} + {4'd0, write_next, 1'b0} <= DEPTH);
            assert (write == (|take_q));
        end
    end

endmodule
