// Symbol stream input: the AXI4-Stream slave in front of the frame buffer.
// The pins are registered, each symbol component is clamped from -512 to -511, and the word is
// offered to the frame buffer with its tag, tlast and the raw descriptor fields. A word that the
// buffer cannot take moves to a one-word skid register. The ready output is a register, so it is
// computed a cycle ahead and counts every word that may still land.
module stream_in (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_early,
    input  wire        scan_en,
    input  wire [63:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tlast,
    output wire        s_axis_tready,
    input  wire [11:0] occupancy,
    output wire        word_valid,
    output wire [3:0]  word_tag,
    output wire        word_last,
    output wire [59:0] word_symbols,
    output wire [16:0] word_fields,
    input  wire        word_take
);

    localparam [11:0] CAPACITY_LESS_ONE = 12'd2047;

    // Pin registers
    reg [63:0] pin_data_q;
    reg        pin_valid_q;
    reg        pin_last_q;
    reg        ready_q;
    reg        ready_seen_q;

    always @(posedge clk) begin
        pin_data_q <= s_axis_tdata;
        pin_valid_q <= s_axis_tvalid;
        pin_last_q <= s_axis_tlast;
    end

    assign s_axis_tready = ready_q;

    // Word accepted at the pins in the previous cycle
    wire taken = pin_valid_q & ready_seen_q;

    // Clamp and split
    wire [59:0] clamped;

    genvar c;
    generate
        for (c = 0; c < 6; c = c + 1) begin : g_clamp
            wire [9:0] component = pin_data_q[10*c+9:10*c];
            wire       minimum = (component == 10'h200);
            assign clamped[10*c+9:10*c] = {component[9:1], component[0] | minimum};
        end
    endgenerate

    wire [16:0] pin_fields = {pin_data_q[24:16], pin_data_q[8], pin_data_q[6:0]};

    // Skid register
    reg        skid_valid_q;
    reg [3:0]  skid_tag_q;
    reg        skid_last_q;
    reg [59:0] skid_symbols_q;
    reg [16:0] skid_fields_q;

    assign word_valid = skid_valid_q | taken;
    assign word_tag = skid_valid_q ? skid_tag_q : pin_data_q[63:60];
    assign word_last = skid_valid_q ? skid_last_q : pin_last_q;
    assign word_symbols = skid_valid_q ? skid_symbols_q : clamped;
    assign word_fields = skid_valid_q ? skid_fields_q : pin_fields;

    // The pin word goes to the skid when it is not taken, or when the skid word is taken ahead of it
    wire skid_load = taken & (skid_valid_q == word_take);
    wire skid_valid_next = (word_valid & ~word_take) | (skid_valid_q & taken);

    wire skid_clock;

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load | rst),
        .test_enable (scan_en),
        .gated_clk   (skid_clock)
    );

    always @(posedge skid_clock) begin
        if (rst) begin
            skid_tag_q <= 4'd0;
            skid_last_q <= 1'b0;
            skid_symbols_q <= 60'd0;
            skid_fields_q <= 17'd0;
        end else begin
            skid_tag_q <= pin_data_q[63:60];
            skid_last_q <= pin_last_q;
            skid_symbols_q <= clamped;
            skid_fields_q <= pin_fields;
        end
    end

    // Ready for the next cycle. Every word already accepted or in flight is counted against the
    // buffer as if it were stored, and the skid must be empty, because a word accepted now reaches
    // the pin register only after this cycle's decision. The synchronizer's output, a cycle ahead
    // of the reset copy, keeps the ready low in every cycle of the reset.
    wire [1:0]  pending = {1'b0, skid_valid_q} + {1'b0, taken} + {1'b0, ready_q};
    wire [11:0] committed = occupancy + {10'd0, pending};
    wire        room = (committed <= CAPACITY_LESS_ONE);
    wire        ready_next = room & ~skid_valid_next & ~rst & ~rst_early;

    always @(posedge clk) begin
        if (rst) begin
            skid_valid_q <= 1'b0;
            ready_seen_q <= 1'b0;
        end else begin
            skid_valid_q <= skid_valid_next;
            ready_seen_q <= ready_q;
        end
    end

    always @(posedge clk) begin
        ready_q <= ready_next;
    end

    // The skid holds one word, so a pin word must never meet a held skid word that stays
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(skid_valid_q && taken && !word_take));
        end
    end

endmodule
