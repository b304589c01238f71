// Frame buffer: 2,048 words in eight interleaved banks, with the write side's framing.
// The write side stores a descriptor and then exactly 30 x S data words, and drops every word that
// arrives while a descriptor is expected. The read side reads the word at the read pointer on a
// registered request and returns it three cycles later. When both sides need one bank, the read
// is served and the word is still taken: it waits a cycle in its data register and goes to its bank
// in the next cycle, beside the next word, which goes to the next bank. The read pointer moves on by
// one bank at most in a cycle, so the bank is free then, and the write side keeps one word a cycle.
// An abandon from the assembler, after an underrun, turns the rest of the frame being written into
// dropped words and skips any of its words stored since the underrun was decided.
module frame_buffer (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        word_valid,
    input  wire [3:0]  word_tag,
    input  wire        word_last,
    input  wire [59:0] word_symbols,
    input  wire [16:0] word_fields,
    output wire        word_take,
    input  wire        read_request,
    output wire [63:0] read_data,
    input  wire        abandon,
    output wire [11:0] occupancy,
    output wire        not_empty,
    output wire        more_than_one,
    output wire [31:0] dropped
);

    localparam [1:0] EXPECT = 2'd0;
    localparam [1:0] DATA   = 2'd1;
    localparam [1:0] DROP   = 2'd2;

    reg [10:0] write_pointer_q;
    reg [10:0] read_pointer_q;
    reg [11:0] occupancy_q;
    reg        not_empty_q;
    reg        more_than_one_q;
    reg [1:0]  frame_state_q;
    reg [8:0]  frame_slots_q;
    reg [4:0]  slot_words_q;
    reg [31:0] dropped_q;

    // Framing of the offered word
    wire       expecting = (frame_state_q == EXPECT);
    wire       is_descriptor = expecting & (word_tag == 4'h8);
    wire       store = is_descriptor | (frame_state_q == DATA);
    wire [2:0] write_bank = write_pointer_q[2:0];
    wire [2:0] read_bank = read_pointer_q[2:0];
    wire       bank_busy = read_request & (read_bank == write_bank);
    wire       store_go = word_valid & store & ~abandon & ~rst;
    wire       store_now = store_go & ~bank_busy;
    wire       store_later = store_go & bank_busy;
    wire       drop_go = word_valid & ~store & ~abandon & ~rst;

    assign word_take = store_go | drop_go;

    // Frame length, counted as slots left and words of the current slot (30 a slot)
    wire [8:0] slots = word_fields[16:8];
    wire       slot_end = (slot_words_q == 5'd29);
    wire       last_of_frame = slot_end & (frame_slots_q == 9'd1);

    reg [1:0] frame_state_next;
    reg [8:0] frame_slots_next;
    reg [4:0] slot_words_next;

    always @(*) begin
        frame_state_next = frame_state_q;
        frame_slots_next = frame_slots_q;
        slot_words_next = slot_words_q;
        if (abandon) begin
            if (frame_state_q == DATA) begin
                frame_state_next = DROP;
            end
        end else if (word_take) begin
            if (expecting) begin
                frame_slots_next = slots;
                slot_words_next = 5'd0;
                if (is_descriptor && slots != 9'd0) begin
                    frame_state_next = DATA;
                end
            end else begin
                slot_words_next = slot_end ? 5'd0 : slot_words_q + 5'd1;
                if (slot_end) begin
                    frame_slots_next = frame_slots_q - 9'd1;
                end
                if (last_of_frame) begin
                    frame_state_next = EXPECT;
                end
            end
        end
    end

    // Pointers and occupancy. An abandon arrives in a cycle with no store and no read.
    wire [11:0] occupancy_next = abandon ? 12'd0 : occupancy_q + {11'd0, store_go} - {11'd0, read_request};
    wire [10:0] skip = abandon ? occupancy_q[10:0] : {10'd0, read_request};
    wire [11:0] dropped_step = abandon ? occupancy_q : {11'd0, drop_go};

    wire pointer_clock;
    wire framing_clock;

    clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (store_go | read_request | abandon | rst),
        .test_enable (scan_en),
        .gated_clk   (pointer_clock)
    );

    clock_gate u_framing_gate (
        .clk         (clk),
        .enable      (word_take | abandon | rst),
        .test_enable (scan_en),
        .gated_clk   (framing_clock)
    );

    always @(posedge pointer_clock) begin
        if (rst) begin
            write_pointer_q <= 11'd0;
            read_pointer_q <= 11'd0;
            occupancy_q <= 12'd0;
            not_empty_q <= 1'b0;
            more_than_one_q <= 1'b0;
        end else begin
            write_pointer_q <= write_pointer_q + {10'd0, store_go};
            read_pointer_q <= read_pointer_q + skip;
            occupancy_q <= occupancy_next;
            not_empty_q <= (occupancy_next != 12'd0);
            more_than_one_q <= (occupancy_next > 12'd1);
        end
    end

    always @(posedge framing_clock) begin
        if (rst) begin
            frame_state_q <= EXPECT;
            frame_slots_q <= 9'd0;
            slot_words_q <= 5'd0;
        end else begin
            frame_state_q <= frame_state_next;
            frame_slots_q <= frame_slots_next;
            slot_words_q <= slot_words_next;
        end
    end

    assign occupancy = occupancy_q;
    assign not_empty = not_empty_q;
    assign more_than_one = more_than_one_q;

    // Dropped words, added a cycle after they are dropped
    reg         drop_pending_q;
    reg  [11:0] drop_count_q;
    wire        dropped_clock;

    always @(posedge clk) begin
        if (rst) begin
            drop_pending_q <= 1'b0;
            drop_count_q <= 12'd0;
        end else begin
            drop_pending_q <= drop_go | abandon;
            drop_count_q <= dropped_step;
        end
    end

    clock_gate u_dropped_gate (
        .clk         (clk),
        .enable      (drop_pending_q | rst),
        .test_enable (scan_en),
        .gated_clk   (dropped_clock)
    );

    always @(posedge dropped_clock) begin
        if (rst) begin
            dropped_q <= 32'd0;
        end else begin
            dropped_q <= dropped_q + {20'd0, drop_count_q};
        end
    end

    assign dropped = dropped_q;

    // Stored word. A descriptor keeps its raw fields, because the clamp may change bits 0 and 20.
    wire [63:0] descriptor_word = {word_tag[3:1], word_last, 35'd0, word_fields[16:8], 7'd0, word_fields[7], 1'b0, word_fields[6:0]};
    wire [63:0] data_word = {word_tag[3:1], word_last, word_symbols};

    wire [63:0] store_word = is_descriptor ? descriptor_word : data_word;

    // Two data registers, one for the words of even addresses (even banks) and one for odd ones, so
    // that a word that waits for its bank and the next word are held at once
    wire [63:0] write_data [0:1];

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_write_data
            reg  [63:0] data_q;
            wire        data_clock;

            clock_gate u_write_data_gate (
                .clk         (clk),
                .enable      ((store_go & (write_pointer_q[0] == p)) | rst),
                .test_enable (scan_en),
                .gated_clk   (data_clock)
            );

            always @(posedge data_clock) begin
                if (rst) begin
                    data_q <= 64'd0;
                end else begin
                    data_q <= store_word;
                end
            end

            assign write_data[p] = data_q;
        end
    endgenerate

    // The word that waits for its bank, written in the next cycle
    reg       late_valid_q;
    reg [2:0] late_bank_q;
    reg [7:0] late_row_q;

    always @(posedge clk) begin
        if (rst) begin
            late_valid_q <= 1'b0;
        end else begin
            late_valid_q <= store_later;
        end
    end

    always @(posedge clk) begin
        late_bank_q <= write_bank;
        late_row_q <= write_pointer_q[10:3];
    end

    // Banks, each with its own registered request
    wire [63:0] bank_data [0:7];

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            wire      read_here = read_request & (read_bank == b);
            wire      write_late = late_valid_q & (late_bank_q == b);
            wire      write_here = (store_now & (write_bank == b)) | write_late;
            reg       enable_q;
            reg       write_q;
            reg [7:0] address_q;

            always @(posedge clk) begin
                if (rst) begin
                    enable_q <= 1'b0;
                    write_q <= 1'b0;
                end else begin
                    enable_q <= read_here | write_here;
                    write_q <= write_here;
                end
            end

            always @(posedge clk) begin
                address_q <= read_here ? read_pointer_q[10:3] : (write_late ? late_row_q : write_pointer_q[10:3]);
            end

            // The bank's clock runs only in the cycles in which its chip enable is asserted. The enable
            // is the chip-enable register, launched one edge before the bank's edge that it lets pass.
            // With the chip enable low the SRAM does nothing at an edge, and the read register takes
            // the bank's data only at the edge after a read, so the gate changes no output; it saves
            // the SRAM's clock-pin energy in every idle cycle.
            wire bank_clock;

            clock_gate u_bank_gate (
                .clk         (clk),
                .enable      (enable_q | rst),
                .test_enable (scan_en),
                .gated_clk   (bank_clock)
            );

            sram_256x64 u_bank (
                .clk        (bank_clock),
                .enable     (enable_q),
                .write      (write_q),
                .address    (address_q),
                .write_data (write_data[b % 2]),
                .read_data  (bank_data[b])
            );
        end
    endgenerate

    // Read return: request, bank pins, macro output, then the read register
    reg [2:0]  read_bank_1_q;
    reg [2:0]  read_bank_2_q;
    reg        read_valid_1_q;
    reg        read_valid_2_q;
    reg [63:0] read_data_q;

    always @(posedge clk) begin
        if (rst) begin
            read_valid_1_q <= 1'b0;
            read_valid_2_q <= 1'b0;
        end else begin
            read_valid_1_q <= read_request;
            read_valid_2_q <= read_valid_1_q;
        end
    end

    always @(posedge clk) begin
        read_bank_1_q <= read_bank;
        read_bank_2_q <= read_bank_1_q;
    end

    wire read_data_clock;

    clock_gate u_read_data_gate (
        .clk         (clk),
        .enable      (read_valid_2_q | rst),
        .test_enable (scan_en),
        .gated_clk   (read_data_clock)
    );

    always @(posedge read_data_clock) begin
        if (rst) begin
            read_data_q <= 64'd0;
        end else begin
            read_data_q <= bank_data[read_bank_2_q];
        end
    end

    assign read_data = read_data_q;

    // Neither side may run past the other
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(read_request && !not_empty_q));
            assert (!(abandon && read_request));
            assert (!(store_go && occupancy_q == 12'd2048));
            assert (!(late_valid_q && read_request && read_bank == late_bank_q));
        end
    end

endmodule
