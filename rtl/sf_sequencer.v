// Frame sequencer of the superframe assembler: decides what every symbol pair is.
// It walks the superframe (SOSF, SFFI, PL stream, superframe-aligned pilot fields) and, inside the
// PL stream, the PL frames (header, payload slots, PL pilot blocks, dummy payload). It issues one
// pair command a cycle while the output queue has credit, reads the payload words from the frame
// buffer as the pairs are issued, chooses data or dummy frames, handles an underrun and the stop.
module sf_sequencer #(
    parameter TAPS = 16,
    parameter CREDITS = 8
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        enable,
    input  wire [8:0]  active_blocks,
    output wire        load_all,
    output wire        sf_start,
    output wire        engine_start,
    output wire        active,
    input  wire        not_empty,
    input  wire        more_than_one,
    input  wire [11:0] occupancy,
    input  wire [63:0] read_data,
    output wire        read_request,
    output wire        abandon,
    input  wire        pop,
    output wire        cmd_valid,
    output wire [2:0]  cmd_kind,
    output wire [7:0]  cmd_index,
    output wire [1:0]  cmd_phase,
    output wire        cmd_half,
    output wire        cmd_sof,
    output wire        cmd_last,
    output wire        cmd_ref,
    output wire [6:0]  frame_pls,
    output wire        frame_chosen,
    output wire [31:0] frames,
    output wire [31:0] dummies,
    output wire [31:0] underruns
);

    // Zero pairs after the last superframe: TAPS/2 + 2 symbols, rounded up to even
    localparam integer ZERO_PAIR_COUNT = (TAPS / 2 + 3) / 2;
    localparam [2:0] ZERO_PAIRS = ZERO_PAIR_COUNT[2:0];

    localparam [2:0] MODE_IDLE  = 3'd0;
    localparam [2:0] MODE_START = 3'd1;
    localparam [2:0] MODE_RUN   = 3'd2;
    localparam [2:0] MODE_FLUSH = 3'd3;
    localparam [2:0] MODE_DRAIN = 3'd4;

    localparam [1:0] SF_SOSF  = 2'd0;
    localparam [1:0] SF_SFFI  = 2'd1;
    localparam [1:0] SF_PL    = 2'd2;
    localparam [1:0] SF_PILOT = 2'd3;

    localparam [1:0] PL_HEADER  = 2'd0;
    localparam [1:0] PL_PAYLOAD = 2'd1;
    localparam [1:0] PL_PILOT   = 2'd2;
    localparam [1:0] PL_DUMMY   = 2'd3;

    localparam [2:0] KIND_ZERO   = 3'd0;
    localparam [2:0] KIND_PILOT  = 3'd1;
    localparam [2:0] KIND_SOSF   = 3'd2;
    localparam [2:0] KIND_SFFI   = 3'd3;
    localparam [2:0] KIND_HEADER = 3'd4;
    localparam [2:0] KIND_DATA   = 3'd5;

    localparam [3:0] FULL_CREDIT = CREDITS;

    // Mode and credit
    reg [2:0] mode_q;
    reg       enable_q;
    reg [3:0] credits_q;
    reg       credit_ok_q;

    wire running_mode = (mode_q == MODE_RUN);
    wire issue = credit_ok_q & (running_mode | (mode_q == MODE_FLUSH));
    wire starting = (mode_q == MODE_START);

    // Position in the superframe
    reg [1:0] sf_field_q;
    reg [9:0] sf_left_q;
    reg [7:0] chip_pair_q;
    reg [8:0] block_q;

    // Position in the PL frame
    reg [1:0]  pl_field_q;
    reg [10:0] pl_left_q;
    reg [5:0]  header_pair_q;
    reg [5:0]  slot_left_q;
    reg [8:0]  slots_left_q;
    reg [3:0]  group_slot_q;
    reg [1:0]  gear_phase_q;
    reg        frame_data_q;
    reg        frame_pilots_q;
    reg        frame_underrun_q;
    reg        reads_open_q;
    reg        choice_pending_q;
    reg [2:0]  flush_left_q;

    // Next descriptor
    reg        desc_valid_q;
    reg [6:0]  desc_pls_q;
    reg        desc_pilots_q;
    reg [8:0]  desc_slots_q;
    reg [9:0]  desc_need_q;
    reg [3:0]  fetch_q;
    reg        read_request_q;

    // What this pair is
    wire in_pl = running_mode & (sf_field_q == SF_PL);
    wire in_header = in_pl & (pl_field_q == PL_HEADER);
    wire in_payload = in_pl & (pl_field_q == PL_PAYLOAD) & frame_data_q & ~frame_underrun_q;
    wire needs_word = in_payload & (gear_phase_q != 2'd2);

    // The read request is registered toward the frame buffer, so a read decided in the last cycle
    // is not yet in the occupancy, and a word is only there if one more than that is stored.
    wire available = read_request_q ? more_than_one : not_empty;
    wire read_word = issue & needs_word & available;
    wire underrun_now = issue & needs_word & ~available;

    wire sf_first = running_mode & (sf_field_q == SF_SOSF) & (chip_pair_q == 8'd0);
    wire flush_last = (mode_q == MODE_FLUSH) & (flush_left_q == 3'd1);

    reg [2:0] kind;

    always @(*) begin
        kind = KIND_PILOT;
        if (!running_mode) begin
            kind = KIND_ZERO;
        end else if (sf_field_q == SF_SOSF) begin
            kind = KIND_SOSF;
        end else if (sf_field_q == SF_SFFI) begin
            kind = KIND_SFFI;
        end else if (in_header) begin
            kind = KIND_HEADER;
        end else if (in_payload) begin
            if (needs_word && !available && gear_phase_q == 2'd0) begin
                kind = KIND_PILOT;
            end else begin
                kind = KIND_DATA;
            end
        end
    end

    wire [7:0] index = in_header ? {2'd0, header_pair_q} : chip_pair_q;

    // Frame choice. It is made once the frame's first header pair has been issued and no descriptor
    // read is in flight, at most five cycles later, so it is settled long before the PLSC bits from
    // header pair 13 on.
    wire header_start = issue & in_header & (header_pair_q == 6'd0);
    wire fetch;
    wire fetch_busy;
    wire choice = choice_pending_q & ~fetch_busy & ~fetch;
    wire enough = desc_valid_q & (occupancy >= {2'd0, desc_need_q});
    wire choose_data = choice & enough & enable_q;
    wire choose_dummy = choice & ~choose_data;

    // Ends of fields
    wire sf_field_end = (sf_left_q == 10'd1);
    wire last_block = ((block_q + 9'd1) == active_blocks);
    wire sf_end = running_mode & (sf_field_q == SF_PILOT) & sf_field_end & last_block;
    wire stop_now = ~enable_q & ~frame_data_q;
    wire header_end = (header_pair_q == 6'd44);
    wire slot_end = (slot_left_q == 6'd1);
    wire frame_last_slot = (slots_left_q == 9'd1);
    wire pl_left_end = (pl_left_q == 11'd1);
    wire last_read = frame_last_slot & (slot_left_q == 6'd2);

    // Mode
    reg [2:0] mode_next;

    always @(*) begin
        mode_next = mode_q;
        case (mode_q)
            MODE_IDLE: begin
                if (enable_q) begin
                    mode_next = MODE_START;
                end
            end
            MODE_START: begin
                mode_next = MODE_RUN;
            end
            MODE_RUN: begin
                if (issue && sf_end && stop_now) begin
                    mode_next = MODE_FLUSH;
                end
            end
            MODE_FLUSH: begin
                if (issue && flush_last) begin
                    mode_next = MODE_DRAIN;
                end
            end
            MODE_DRAIN: begin
                if (credits_q == FULL_CREDIT) begin
                    mode_next = MODE_IDLE;
                end
            end
            default: begin
                mode_next = MODE_IDLE;
            end
        endcase
    end

    wire [3:0] credits_next = credits_q - {3'd0, issue} + {3'd0, pop};

    reg engine_start_q;
    reg abandon_q;

    always @(posedge clk) begin
        if (rst) begin
            mode_q <= MODE_IDLE;
            enable_q <= 1'b0;
            credits_q <= FULL_CREDIT;
            credit_ok_q <= 1'b1;
            engine_start_q <= 1'b0;
            abandon_q <= 1'b0;
        end else begin
            mode_q <= mode_next;
            enable_q <= enable;
            credits_q <= credits_next;
            credit_ok_q <= (credits_next != 4'd0);
            engine_start_q <= starting;
            abandon_q <= underrun_now;
        end
    end

    assign load_all = starting;
    assign sf_start = issue & sf_first;
    assign engine_start = engine_start_q;
    assign active = (mode_q != MODE_IDLE);
    assign abandon = abandon_q;

    // Next position
    reg [1:0]  sf_field_next;
    reg [9:0]  sf_left_next;
    reg [7:0]  chip_pair_next;
    reg [8:0]  block_next;
    reg [1:0]  pl_field_next;
    reg [10:0] pl_left_next;
    reg [5:0]  header_pair_next;
    reg [5:0]  slot_left_next;
    reg [8:0]  slots_left_next;
    reg [3:0]  group_slot_next;
    reg [1:0]  gear_phase_next;
    reg        frame_data_next;
    reg        frame_pilots_next;
    reg        frame_underrun_next;
    reg        reads_open_next;
    reg        choice_pending_next;
    reg [2:0]  flush_left_next;

    always @(*) begin
        sf_field_next = sf_field_q;
        sf_left_next = sf_left_q;
        chip_pair_next = chip_pair_q;
        block_next = block_q;
        pl_field_next = pl_field_q;
        pl_left_next = pl_left_q;
        header_pair_next = header_pair_q;
        slot_left_next = slot_left_q;
        slots_left_next = slots_left_q;
        group_slot_next = group_slot_q;
        gear_phase_next = gear_phase_q;
        frame_data_next = frame_data_q;
        frame_pilots_next = frame_pilots_q;
        frame_underrun_next = frame_underrun_q;
        reads_open_next = reads_open_q;
        choice_pending_next = (choice_pending_q & ~choice) | header_start;
        flush_left_next = flush_left_q;

        if (starting) begin
            // Superframe from its SOSF, PL stream from a new frame
            sf_field_next = SF_SOSF;
            sf_left_next = 10'd135;
            chip_pair_next = 8'd0;
            block_next = 9'd0;
            pl_field_next = PL_HEADER;
            header_pair_next = 6'd0;
            frame_data_next = 1'b0;
            frame_underrun_next = 1'b0;
            reads_open_next = 1'b0;
            choice_pending_next = 1'b0;
        end else if (!issue) begin
            if (choice) begin
                frame_data_next = choose_data;
                frame_pilots_next = desc_pilots_q;
                slots_left_next = desc_slots_q;
                reads_open_next = choose_data & (desc_slots_q != 9'd0);
            end
        end else if (mode_q == MODE_FLUSH) begin
            flush_left_next = flush_left_q - 3'd1;
        end else begin
            // Superframe fields
            sf_left_next = sf_left_q - 10'd1;
            chip_pair_next = chip_pair_q + 8'd1;
            if (sf_field_end) begin
                chip_pair_next = 8'd0;
                case (sf_field_q)
                    SF_SOSF: begin
                        sf_field_next = SF_SFFI;
                        sf_left_next = 10'd225;
                    end
                    SF_SFFI: begin
                        sf_field_next = SF_PL;
                        sf_left_next = 10'd360;
                    end
                    SF_PL: begin
                        sf_field_next = SF_PILOT;
                        sf_left_next = 10'd18;
                    end
                    default: begin
                        if (last_block) begin
                            sf_field_next = SF_SOSF;
                            sf_left_next = 10'd135;
                            block_next = 9'd0;
                            flush_left_next = ZERO_PAIRS;
                        end else begin
                            sf_field_next = SF_PL;
                            sf_left_next = 10'd720;
                            block_next = block_q + 9'd1;
                        end
                    end
                endcase
            end

            // PL frames
            if (sf_field_q == SF_PL) begin
                case (pl_field_q)
                    PL_HEADER: begin
                        header_pair_next = header_pair_q + 6'd1;
                        if (header_end) begin
                            header_pair_next = 6'd0;
                            slot_left_next = 6'd45;
                            group_slot_next = 4'd0;
                            gear_phase_next = 2'd0;
                            pl_left_next = 11'd1620;
                            if (!frame_data_q) begin
                                pl_field_next = PL_DUMMY;
                            end else if (slots_left_q != 9'd0) begin
                                pl_field_next = PL_PAYLOAD;
                            end else begin
                                frame_data_next = 1'b0;
                            end
                        end
                    end
                    PL_PAYLOAD: begin
                        gear_phase_next = (gear_phase_q == 2'd2) ? 2'd0 : gear_phase_q + 2'd1;
                        slot_left_next = slot_left_q - 6'd1;
                        if (underrun_now) begin
                            frame_underrun_next = 1'b1;
                            reads_open_next = 1'b0;
                        end
                        if (read_word && last_read) begin
                            reads_open_next = 1'b0;
                        end
                        if (slot_end) begin
                            slot_left_next = 6'd45;
                            slots_left_next = slots_left_q - 9'd1;
                            group_slot_next = group_slot_q + 4'd1;
                            if (frame_last_slot) begin
                                pl_field_next = PL_HEADER;
                                frame_data_next = 1'b0;
                                frame_underrun_next = 1'b0;
                            end else if (frame_pilots_q && group_slot_q == 4'd15) begin
                                pl_field_next = PL_PILOT;
                                pl_left_next = 11'd18;
                            end
                        end
                    end
                    default: begin
                        pl_left_next = pl_left_q - 11'd1;
                        if (pl_left_end) begin
                            if (pl_field_q == PL_PILOT) begin
                                pl_field_next = PL_PAYLOAD;
                            end else begin
                                pl_field_next = PL_HEADER;
                            end
                        end
                    end
                endcase
            end

            // A choice never meets the header end, the payload or the flush
            if (choice) begin
                frame_data_next = choose_data;
                frame_pilots_next = desc_pilots_q;
                slots_left_next = desc_slots_q;
                reads_open_next = choose_data & (desc_slots_q != 9'd0);
            end
        end
    end

    wire position_clock;

    clock_gate u_position_gate (
        .clk         (clk),
        .enable      (issue | starting | choice | rst),
        .test_enable (scan_en),
        .gated_clk   (position_clock)
    );

    always @(posedge position_clock) begin
        if (rst) begin
            sf_field_q <= SF_SOSF;
            sf_left_q <= 10'd135;
            chip_pair_q <= 8'd0;
            block_q <= 9'd0;
            pl_field_q <= PL_HEADER;
            pl_left_q <= 11'd0;
            header_pair_q <= 6'd0;
            slot_left_q <= 6'd45;
            slots_left_q <= 9'd0;
            group_slot_q <= 4'd0;
            gear_phase_q <= 2'd0;
            frame_data_q <= 1'b0;
            frame_pilots_q <= 1'b0;
            frame_underrun_q <= 1'b0;
            reads_open_q <= 1'b0;
            choice_pending_q <= 1'b0;
            flush_left_q <= 3'd0;
        end else begin
            sf_field_q <= sf_field_next;
            sf_left_q <= sf_left_next;
            chip_pair_q <= chip_pair_next;
            block_q <= block_next;
            pl_field_q <= pl_field_next;
            pl_left_q <= pl_left_next;
            header_pair_q <= header_pair_next;
            slot_left_q <= slot_left_next;
            slots_left_q <= slots_left_next;
            group_slot_q <= group_slot_next;
            gear_phase_q <= gear_phase_next;
            frame_data_q <= frame_data_next;
            frame_pilots_q <= frame_pilots_next;
            frame_underrun_q <= frame_underrun_next;
            reads_open_q <= reads_open_next;
            choice_pending_q <= choice_pending_next;
            flush_left_q <= flush_left_next;
        end
    end

    // Descriptor fetch, one word at the read pointer once the frame's payload reads are done
    assign fetch_busy = |fetch_q;
    assign fetch = ~reads_open_q & ~desc_valid_q & ~fetch_busy & available & ~abandon_q;
    wire capture = fetch_q[3];

    always @(posedge clk) begin
        if (rst) begin
            read_request_q <= 1'b0;
        end else begin
            read_request_q <= read_word | fetch;
        end
    end

    assign read_request = read_request_q;

    wire [8:0]  read_slots = read_data[24:16];
    wire [4:0]  short_slots = read_slots[4:0];
    wire [9:0]  short_words = {short_slots, 5'd0} - {4'd0, short_slots, 1'd0};
    wire [9:0]  read_need = (read_slots >= 9'd23) ? 10'd683 : short_words;

    always @(posedge clk) begin
        if (rst) begin
            fetch_q <= 4'd0;
            desc_valid_q <= 1'b0;
        end else begin
            fetch_q <= {fetch_q[2:0], fetch};
            desc_valid_q <= capture | (desc_valid_q & ~choose_data);
        end
    end

    wire descriptor_clock;

    clock_gate u_descriptor_gate (
        .clk         (clk),
        .enable      (capture | rst),
        .test_enable (scan_en),
        .gated_clk   (descriptor_clock)
    );

    always @(posedge descriptor_clock) begin
        if (rst) begin
            desc_pls_q <= 7'd0;
            desc_pilots_q <= 1'b0;
            desc_slots_q <= 9'd0;
            desc_need_q <= 10'd0;
        end else begin
            desc_pls_q <= read_data[6:0];
            desc_pilots_q <= read_data[8];
            desc_slots_q <= read_slots;
            desc_need_q <= read_need;
        end
    end

    // PLS code of the frame in progress
    reg  [6:0] frame_pls_q;
    wire       choice_clock;

    clock_gate u_choice_gate (
        .clk         (clk),
        .enable      (choice | rst),
        .test_enable (scan_en),
        .gated_clk   (choice_clock)
    );

    always @(posedge choice_clock) begin
        if (rst) begin
            frame_pls_q <= 7'd0;
        end else begin
            frame_pls_q <= choose_data ? desc_pls_q : 7'd0;
        end
    end

    reg frame_chosen_q;

    always @(posedge clk) begin
        if (rst) begin
            frame_chosen_q <= 1'b0;
        end else begin
            frame_chosen_q <= choice;
        end
    end

    assign frame_pls = frame_pls_q;
    assign frame_chosen = frame_chosen_q;

    // Pair command
    reg       cmd_valid_q;
    reg [2:0] cmd_kind_q;
    reg [7:0] cmd_index_q;
    reg [1:0] cmd_phase_q;
    reg       cmd_half_q;
    reg       cmd_sof_q;
    reg       cmd_last_q;
    reg       cmd_ref_q;

    always @(posedge clk) begin
        if (rst) begin
            cmd_valid_q <= 1'b0;
        end else begin
            cmd_valid_q <= issue;
        end
    end

    wire command_clock;

    clock_gate u_command_gate (
        .clk         (clk),
        .enable      (issue | rst),
        .test_enable (scan_en),
        .gated_clk   (command_clock)
    );

    always @(posedge command_clock) begin
        if (rst) begin
            cmd_kind_q <= KIND_ZERO;
            cmd_index_q <= 8'd0;
            cmd_phase_q <= 2'd0;
            cmd_half_q <= 1'b0;
            cmd_sof_q <= 1'b0;
            cmd_last_q <= 1'b0;
            cmd_ref_q <= 1'b0;
        end else begin
            cmd_kind_q <= kind;
            cmd_index_q <= index;
            cmd_phase_q <= gear_phase_q;
            cmd_half_q <= needs_word & ~available;
            cmd_sof_q <= sf_first;
            cmd_last_q <= flush_last;
            cmd_ref_q <= running_mode & ~(sf_field_q == SF_PL);
        end
    end

    assign cmd_valid = cmd_valid_q;
    assign cmd_kind = cmd_kind_q;
    assign cmd_index = cmd_index_q;
    assign cmd_phase = cmd_phase_q;
    assign cmd_half = cmd_half_q;
    assign cmd_sof = cmd_sof_q;
    assign cmd_last = cmd_last_q;
    assign cmd_ref = cmd_ref_q;

    // Frame counters
    reg [31:0] frames_q;
    reg [31:0] dummies_q;
    reg [31:0] underruns_q;
    wire       frames_clock;
    wire       dummies_clock;
    wire       underruns_clock;

    clock_gate u_frames_gate (
        .clk         (clk),
        .enable      (choose_data | rst),
        .test_enable (scan_en),
        .gated_clk   (frames_clock)
    );

    clock_gate u_dummies_gate (
        .clk         (clk),
        .enable      (choose_dummy | rst),
        .test_enable (scan_en),
        .gated_clk   (dummies_clock)
    );

    clock_gate u_underruns_gate (
        .clk         (clk),
        .enable      (underrun_now | rst),
        .test_enable (scan_en),
        .gated_clk   (underruns_clock)
    );

    always @(posedge frames_clock) begin
        if (rst) begin
            frames_q <= 32'd0;
        end else begin
            frames_q <= frames_q + 32'd1;
        end
    end

    always @(posedge dummies_clock) begin
        if (rst) begin
            dummies_q <= 32'd0;
        end else begin
            dummies_q <= dummies_q + 32'd1;
        end
    end

    always @(posedge underruns_clock) begin
        if (rst) begin
            underruns_q <= 32'd0;
        end else begin
            underruns_q <= underruns_q + 32'd1;
        end
    end

    assign frames = frames_q;
    assign dummies = dummies_q;
    assign underruns = underruns_q;

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(issue && credits_q == 4'd0));
            assert (!(pop && credits_q == FULL_CREDIT));
            assert (!(issue && in_header && header_end && choice_pending_q));
            assert (!(read_word && fetch));
        end
    end

endmodule
