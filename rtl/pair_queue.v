// Output queue of scrambled pairs toward the sample engine: a head register and a ring behind it.
// The head drives the engine's inputs straight from registers, and the next head is always waiting
// at the ring's read pointer, so the engine's ready only enables the head and moves the pointer.
// It holds DEPTH pairs, up to 16, and the sequencer's credit keeps it from overflowing.
module pair_queue #(
    parameter DEPTH = 10,
    parameter WIDTH = 42
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             scan_en,
    input  wire             write,
    input  wire [WIDTH-1:0] write_data,
    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data
);

    localparam integer RING = DEPTH - 1;
    localparam integer LAST_VALUE = RING - 1;
    localparam [3:0] LAST = LAST_VALUE[3:0];
    localparam [3:0] FULL = RING[3:0];

    wire [RING*WIDTH-1:0] entries;
    reg  [3:0]            write_pointer_q;
    reg  [3:0]            read_pointer_q;
    reg  [3:0]            ring_count_q;
    reg                   head_valid_q;
    reg  [WIDTH-1:0]      head_q;

    // The head takes the ring's oldest pair, or the new pair when the ring is empty
    wire ring_empty = (ring_count_q == 4'd0);
    wire head_load = ~head_valid_q | pop;
    wire from_ring = head_load & ~ring_empty;
    wire bypass = head_load & ring_empty & write;
    wire ring_write = write & ~bypass;

    wire [3:0] ring_count_next = ring_count_q + {3'd0, ring_write} - {3'd0, from_ring};

    always @(posedge clk) begin
        if (rst) begin
            write_pointer_q <= 4'd0;
            read_pointer_q <= 4'd0;
            ring_count_q <= 4'd0;
            head_valid_q <= 1'b0;
        end else begin
            if (ring_write) begin
                write_pointer_q <= (write_pointer_q == LAST) ? 4'd0 : write_pointer_q + 4'd1;
            end
            if (from_ring) begin
                read_pointer_q <= (read_pointer_q == LAST) ? 4'd0 : read_pointer_q + 4'd1;
            end
            ring_count_q <= ring_count_next;
            head_valid_q <= ~head_load | from_ring | bypass;
        end
    end

    // Ring
    genvar e;
    generate
        for (e = 0; e < RING; e = e + 1) begin : g_entry
            wire             write_here = ring_write & (write_pointer_q == e);
            wire             entry_clock;
            reg  [WIDTH-1:0] entry_q;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (write_here | rst),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock) begin
                if (rst) begin
                    entry_q <= {WIDTH{1'b0}};
                end else begin
                    entry_q <= write_data;
                end
            end

            assign entries[WIDTH*e +: WIDTH] = entry_q;
        end
    endgenerate

    wire [16*WIDTH-1:0] ring = {{((16 - RING) * WIDTH){1'b0}}, entries};
    wire [WIDTH-1:0]    oldest = ring[WIDTH*read_pointer_q +: WIDTH];

    // Head
    wire head_clock;

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (from_ring | bypass | rst),
        .test_enable (scan_en),
        .gated_clk   (head_clock)
    );

    always @(posedge head_clock) begin
        if (rst) begin
            head_q <= {WIDTH{1'b0}};
        end else begin
            head_q <= ring_empty ? write_data : oldest;
        end
    end

    assign head_valid = head_valid_q;
    assign head_data = head_q;

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(ring_write && !from_ring && ring_count_q == FULL));
            assert (!(pop && !head_valid_q));
        end
    end

endmodule
