// Register port: the AXI4-Lite slave on clk_axi, with the shadow configuration and coefficient staging.
// Every AXI input is registered at the pin, so a request is seen a cycle late and its ready is
// raised for exactly one cycle, while the master must still hold it. The handshake takes place at the
// edge that ends the ready cycle only if the valids are still high there, so the access is carried
// out in the cycle after it, from the pin registers of that edge, and a request withdrawn in the
// ready cycle does nothing. Only bready and rready are used as they arrive, by the response valid
// registers, so that a response is never given twice. The few clk_core registers at the end turn a
// coefficient command into single clk_core pulses. The two clocks are synchronous, so every crossing
// here is a timed single-cycle path.
module axil_regs #(
    parameter TAPS = 16
) (
    input  wire                clk_axi,
    input  wire                rst,
    input  wire                rst_early,
    input  wire                clk_core,
    input  wire                core_rst,
    input  wire                scan_en,
    input  wire [11:0]         s_axil_awaddr,
    input  wire                s_axil_awvalid,
    output wire                s_axil_awready,
    input  wire [31:0]         s_axil_wdata,
    input  wire [3:0]          s_axil_wstrb,
    input  wire                s_axil_wvalid,
    output wire                s_axil_wready,
    output wire [1:0]          s_axil_bresp,
    output wire                s_axil_bvalid,
    input  wire                s_axil_bready,
    input  wire [11:0]         s_axil_araddr,
    input  wire                s_axil_arvalid,
    output wire                s_axil_arready,
    output wire [31:0]         s_axil_rdata,
    output wire [1:0]          s_axil_rresp,
    output wire                s_axil_rvalid,
    input  wire                s_axil_rready,
    output wire                enable,
    output wire                commit_pending,
    input  wire                commit_ack,
    input  wire                core_running,
    input  wire                sf_toggle,
    output wire [31:0]         shadow_step,
    output wire [8:0]          shadow_blocks,
    output wire [3:0]          shadow_format,
    output wire [7:0]          shadow_sosf_index,
    output wire [17:0]         shadow_scramble_ref,
    output wire [17:0]         shadow_scramble_data,
    output wire                shadow_invert,
    input  wire [31:0]         active_step,
    input  wire [8:0]          active_blocks,
    input  wire [3:0]          active_format,
    input  wire [7:0]          active_sosf_index,
    input  wire [17:0]         active_scramble_ref,
    input  wire [17:0]         active_scramble_data,
    input  wire                active_invert,
    input  wire [31:0]         frames,
    input  wire [31:0]         dummies,
    input  wire [31:0]         underruns,
    input  wire [31:0]         dropped,
    output wire                coef_we,
    output wire                coef_re,
    output wire [5:0]          coef_addr,
    output wire [12*TAPS-1:0]  coef_wdata,
    input  wire [12*TAPS-1:0]  coef_rdata0,
    input  wire [12*TAPS-1:0]  coef_rdata1,
    input  wire                coef_rvalid
);

    localparam ROW_BITS = 12 * TAPS;
    localparam integer TAPS_VALUE = TAPS;
    localparam [7:0] TAPS_CODE = TAPS_VALUE[7:0];

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;
    localparam [1:0] DECERR = 2'b11;

    localparam [9:0] ID            = 10'd0;
    localparam [9:0] CONTROL       = 10'd1;
    localparam [9:0] STATUS        = 10'd2;
    localparam [9:0] STEP          = 10'd4;
    localparam [9:0] SF_BLOCKS     = 10'd5;
    localparam [9:0] SF_FORMAT     = 10'd6;
    localparam [9:0] SOSF_INDEX    = 10'd7;
    localparam [9:0] SCRAMBLE_REF  = 10'd8;
    localparam [9:0] SCRAMBLE_DATA = 10'd9;
    localparam [9:0] SPECTRUM      = 10'd10;
    localparam [9:0] FRAMES        = 10'd12;
    localparam [9:0] DUMMIES       = 10'd13;
    localparam [9:0] UNDERRUNS     = 10'd14;
    localparam [9:0] DROPPED       = 10'd15;
    localparam [9:0] COEF_ROW      = 10'd16;
    localparam [9:0] COEF_CMD      = 10'd17;

    // Pin registers
    reg [11:2] aw_addr_q;
    reg        aw_valid_q;
    reg [31:0] w_data_q;
    reg [3:0]  w_strb_q;
    reg        w_valid_q;
    reg [11:2] ar_addr_q;
    reg        ar_valid_q;

    always @(posedge clk_axi) begin
        aw_addr_q <= s_axil_awaddr[11:2];
        aw_valid_q <= s_axil_awvalid;
        w_data_q <= s_axil_wdata;
        w_strb_q <= s_axil_wstrb;
        w_valid_q <= s_axil_wvalid;
        ar_addr_q <= s_axil_araddr[11:2];
        ar_valid_q <= s_axil_arvalid;
    end

    // The ready and valid registers also take the synchronizer's output, a cycle ahead of the reset
    // copy, so that no ready is raised in a cycle in which this port is in reset. A handshake at the
    // end of a ready cycle in which the synchronizer's output had risen is not carried out, so an
    // access is carried out only in a cycle in which the reset copy is low.
    wire in_reset = rst | rst_early;

    // Register state
    reg                 enable_q;
    reg                 pending_q;
    reg  [31:0]         step_q;
    reg  [8:0]          blocks_q;
    reg  [3:0]          format_q;
    reg  [7:0]          sosf_index_q;
    reg  [17:0]         scramble_ref_q;
    reg  [17:0]         scramble_data_q;
    reg                 invert_q;
    reg  [5:0]          coef_row_q;
    wire [ROW_BITS-1:0] stage_q;
    wire [ROW_BITS-1:0] readback_q;
    wire [255:0]        stage_wide = {{(256 - ROW_BITS){1'b0}}, stage_q};
    wire [255:0]        readback_wide = {{(256 - ROW_BITS){1'b0}}, readback_q};

    wire running = enable_q | core_running;
    wire stopping = ~enable_q & core_running;

    // Write handshake and decode. write_accept_q marks the cycle after a ready cycle outside reset,
    // in which the pin registers hold the valids of the handshake edge.
    reg       write_ready_q;
    reg       write_accept_q;
    reg       bvalid_q;
    reg [1:0] bresp_q;
    reg       command_busy_q;
    reg       command_pulse_q;
    reg       command_load_q;
    reg       command_read_q;
    reg       command_select_q;

    wire write_now = write_accept_q & aw_valid_q & w_valid_q;
    wire [9:0] write_index = aw_addr_q[11:2];

    wire [31:0] strobe_mask = {{8{w_strb_q[3]}}, {8{w_strb_q[2]}}, {8{w_strb_q[1]}}, {8{w_strb_q[0]}}};

    reg [31:0] write_old;

    always @(*) begin
        case (write_index)
            CONTROL: write_old = {30'd0, pending_q, enable_q};
            STEP: write_old = step_q;
            SF_BLOCKS: write_old = {23'd0, blocks_q};
            SF_FORMAT: write_old = {28'd0, format_q};
            SOSF_INDEX: write_old = {24'd0, sosf_index_q};
            SCRAMBLE_REF: write_old = {14'd0, scramble_ref_q};
            SCRAMBLE_DATA: write_old = {14'd0, scramble_data_q};
            SPECTRUM: write_old = {31'd0, invert_q};
            COEF_ROW: write_old = {26'd0, coef_row_q};
            default: write_old = stage_wide[32*write_index[2:0] +: 32];
        endcase
    end

    wire [31:0] merged = (w_data_q & strobe_mask) | (write_old & ~strobe_mask);
    wire        new_enable = merged[0];
    wire        commit_bit = w_strb_q[0] & w_data_q[1];

    wire is_config = (write_index >= STEP) & (write_index <= SPECTRUM);
    wire is_stage = (write_index[9:3] == 7'd4);
    wire is_readback = (write_index[9:3] == 7'd6);
    wire is_counter = (write_index >= FRAMES) & (write_index <= DROPPED);
    wire is_read_only = (write_index == ID) | (write_index == STATUS) | is_counter | is_readback;
    wire is_writable = (write_index == CONTROL) | is_config | (write_index == COEF_ROW) | (write_index == COEF_CMD) | is_stage;

    reg value_refused;

    always @(*) begin
        case (write_index)
            STEP: value_refused = (merged < 32'h0100_0000);
            SF_BLOCKS: value_refused = (merged[8:0] == 9'd0);
            SCRAMBLE_REF: value_refused = (merged[17:0] == 18'd0);
            SCRAMBLE_DATA: value_refused = (merged[17:0] == 18'd0);
            default: value_refused = 1'b0;
        endcase
    end

    wire control_refused = (write_index == CONTROL) & (core_rst | (new_enable & stopping));
    wire config_refused = is_config & (pending_q | value_refused);
    wire command_refused = (write_index == COEF_CMD) & (running | core_rst);
    wire refused = is_read_only | control_refused | config_refused | command_refused;

    wire [1:0] write_response = ~(is_writable | is_read_only) ? DECERR : (refused ? SLVERR : OKAY);
    wire       write_ok = write_now & (write_response == OKAY);

    wire control_write = write_ok & (write_index == CONTROL);
    wire start = control_write & new_enable & ~enable_q;
    wire commit_request = control_write & commit_bit & running & ~start;
    wire command_write = write_ok & (write_index == COEF_CMD) & w_strb_q[0] & (w_data_q[0] | w_data_q[1]);

    // Command completion, from the clk_core side or from a core reset that cut it short. A LOAD alone
    // that a core reset meets answers OKAY exactly when its row went to the SRAMs, which the clk_core
    // side reports in command_written; any other command that the reset cuts short answers SLVERR.
    wire command_done;
    wire command_written;
    wire command_finish = command_busy_q & (command_done | core_rst);
    wire readback_load = command_finish & ~core_rst & command_read_q;

    wire write_ready_next = aw_valid_q & w_valid_q & ~write_ready_q & ~write_accept_q & ~bvalid_q & ~command_busy_q & ~in_reset;
    wire bvalid_next = ((bvalid_q & ~s_axil_bready) | (write_now & ~command_write) | command_finish) & ~in_reset;

    always @(posedge clk_axi) begin
        write_ready_q <= write_ready_next;
        write_accept_q <= write_ready_q & ~in_reset;
        bvalid_q <= bvalid_next;
    end

    always @(posedge clk_axi) begin
        if (rst) begin
            bresp_q <= OKAY;
            command_busy_q <= 1'b0;
            command_pulse_q <= 1'b0;
            command_load_q <= 1'b0;
            command_read_q <= 1'b0;
            command_select_q <= 1'b0;
        end else begin
            if (write_now) begin
                bresp_q <= write_response;
            end else if (command_finish) begin
                bresp_q <= (command_done | (command_written & ~command_read_q)) ? OKAY : SLVERR;
            end
            command_busy_q <= command_write | (command_busy_q & ~command_finish);
            command_pulse_q <= command_write;
            if (command_write) begin
                command_load_q <= w_data_q[0];
                command_read_q <= w_data_q[1];
                command_select_q <= w_data_q[2];
            end
        end
    end

    assign s_axil_awready = write_ready_q;
    assign s_axil_wready = write_ready_q;
    assign s_axil_bvalid = bvalid_q;
    assign s_axil_bresp = bresp_q;

    // Enable and commit. Only a core reset clears ENABLE, so a reset of this port alone leaves the
    // modulator running. A commit that no superframe start took before the stop ended is dropped.
    wire stopped = ~enable_q & ~core_running;

    always @(posedge clk_axi) begin
        if (core_rst) begin
            enable_q <= 1'b0;
        end else if (control_write) begin
            enable_q <= new_enable;
        end
    end

    always @(posedge clk_axi) begin
        if (rst || core_rst || start) begin
            pending_q <= 1'b0;
        end else if (commit_request) begin
            pending_q <= 1'b1;
        end else if (commit_ack || stopped) begin
            pending_q <= 1'b0;
        end
    end

    assign enable = enable_q;
    assign commit_pending = pending_q;

    // Shadow configuration, reloaded from the active values while this port is in reset
    wire config_write = write_ok & is_config;
    wire shadow_clock;

    clock_gate u_shadow_gate (
        .clk         (clk_axi),
        .enable      (config_write | rst),
        .test_enable (scan_en),
        .gated_clk   (shadow_clock)
    );

    always @(posedge shadow_clock) begin
        if (rst) begin
            step_q <= active_step;
            blocks_q <= active_blocks;
            format_q <= active_format;
            sosf_index_q <= active_sosf_index;
            scramble_ref_q <= active_scramble_ref;
            scramble_data_q <= active_scramble_data;
            invert_q <= active_invert;
        end else begin
            if (write_index == STEP) begin
                step_q <= merged;
            end
            if (write_index == SF_BLOCKS) begin
                blocks_q <= merged[8:0];
            end
            if (write_index == SF_FORMAT) begin
                format_q <= merged[3:0];
            end
            if (write_index == SOSF_INDEX) begin
                sosf_index_q <= merged[7:0];
            end
            if (write_index == SCRAMBLE_REF) begin
                scramble_ref_q <= merged[17:0];
            end
            if (write_index == SCRAMBLE_DATA) begin
                scramble_data_q <= merged[17:0];
            end
            if (write_index == SPECTRUM) begin
                invert_q <= merged[0];
            end
        end
    end

    assign shadow_step = step_q;
    assign shadow_blocks = blocks_q;
    assign shadow_format = format_q;
    assign shadow_sosf_index = sosf_index_q;
    assign shadow_scramble_ref = scramble_ref_q;
    assign shadow_scramble_data = scramble_data_q;
    assign shadow_invert = invert_q;

    // Coefficient row select
    wire row_write = write_ok & (write_index == COEF_ROW);

    wire row_clock;

    clock_gate u_row_gate (
        .clk         (clk_axi),
        .enable      (row_write | rst),
        .test_enable (scan_en),
        .gated_clk   (row_clock)
    );

    always @(posedge row_clock) begin
        if (rst) begin
            coef_row_q <= 6'd0;
        end else begin
            coef_row_q <= merged[5:0];
        end
    end

    // Staged row and readback in 32-bit words, without the bits from 12 x TAPS up
    wire [ROW_BITS-1:0] readback_source = command_select_q ? coef_rdata1 : coef_rdata0;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_word
            if (32 * i < ROW_BITS) begin : g_kept
                localparam LOW = 32 * i;
                localparam HIGH = (32 * i + 32 < ROW_BITS) ? 32 * i + 31 : ROW_BITS - 1;
                wire stage_write = write_ok & is_stage & (write_index[2:0] == i);
                wire stage_clock;
                wire readback_clock;

                clock_gate u_stage_gate (
                    .clk         (clk_axi),
                    .enable      (stage_write | rst),
                    .test_enable (scan_en),
                    .gated_clk   (stage_clock)
                );

                reg [HIGH-LOW:0] stage_word_q;
                reg [HIGH-LOW:0] readback_word_q;

                always @(posedge stage_clock) begin
                    if (rst) begin
                        stage_word_q <= {(HIGH - LOW + 1){1'b0}};
                    end else begin
                        stage_word_q <= merged[HIGH-LOW:0];
                    end
                end

                clock_gate u_readback_gate (
                    .clk         (clk_axi),
                    .enable      (readback_load | rst),
                    .test_enable (scan_en),
                    .gated_clk   (readback_clock)
                );

                always @(posedge readback_clock) begin
                    if (rst) begin
                        readback_word_q <= {(HIGH - LOW + 1){1'b0}};
                    end else begin
                        readback_word_q <= readback_source[HIGH:LOW];
                    end
                end

                assign stage_q[HIGH:LOW] = stage_word_q;
                assign readback_q[HIGH:LOW] = readback_word_q;
            end
        end
    endgenerate

    // Read handshake and data. The data is sampled in the ready cycle, the read's sampling cycle, and
    // the response is raised in the cycle after it only if the handshake took place.
    reg        read_ready_q;
    reg        read_accept_q;
    reg        rvalid_q;
    reg [31:0] rdata_q;
    reg [1:0]  rresp_q;

    wire       read_now = read_ready_q;
    wire       read_taken = read_accept_q & ar_valid_q;
    wire [9:0] read_index = ar_addr_q[11:2];
    wire       read_counter = (read_index >= FRAMES) & (read_index <= DROPPED);

    reg [31:0] read_value;
    reg        read_mapped;

    always @(*) begin
        read_mapped = 1'b1;
        case (read_index)
            ID: read_value = {16'hBA15, 8'h03, TAPS_CODE};
            CONTROL: read_value = {30'd0, pending_q, enable_q};
            STATUS: read_value = {27'd0, sf_toggle, stopping, core_rst, pending_q, running};
            STEP: read_value = step_q;
            SF_BLOCKS: read_value = {23'd0, blocks_q};
            SF_FORMAT: read_value = {28'd0, format_q};
            SOSF_INDEX: read_value = {24'd0, sosf_index_q};
            SCRAMBLE_REF: read_value = {14'd0, scramble_ref_q};
            SCRAMBLE_DATA: read_value = {14'd0, scramble_data_q};
            SPECTRUM: read_value = {31'd0, invert_q};
            FRAMES: read_value = frames;
            DUMMIES: read_value = dummies;
            UNDERRUNS: read_value = underruns;
            DROPPED: read_value = dropped;
            COEF_ROW: read_value = {26'd0, coef_row_q};
            COEF_CMD: read_value = 32'd0;
            default: begin
                if (read_index[9:3] == 7'd4) begin
                    read_value = stage_wide[32*read_index[2:0] +: 32];
                end else if (read_index[9:3] == 7'd6) begin
                    read_value = readback_wide[32*read_index[2:0] +: 32];
                end else begin
                    read_value = 32'd0;
                    read_mapped = 1'b0;
                end
            end
        endcase
    end

    wire [1:0] read_response = ~read_mapped ? DECERR : ((read_counter & core_rst) ? SLVERR : OKAY);

    wire read_ready_next = ar_valid_q & ~read_ready_q & ~read_accept_q & ~rvalid_q & ~in_reset;
    wire rvalid_next = ((rvalid_q & ~s_axil_rready) | read_taken) & ~in_reset;

    always @(posedge clk_axi) begin
        read_ready_q <= read_ready_next;
        read_accept_q <= read_ready_q & ~in_reset;
        rvalid_q <= rvalid_next;
    end

    wire read_clock;

    clock_gate u_read_gate (
        .clk         (clk_axi),
        .enable      (read_now | rst),
        .test_enable (scan_en),
        .gated_clk   (read_clock)
    );

    always @(posedge read_clock) begin
        if (rst) begin
            rdata_q <= 32'd0;
            rresp_q <= OKAY;
        end else begin
            rdata_q <= (read_response == OKAY) ? read_value : 32'd0;
            rresp_q <= read_response;
        end
    end

    assign s_axil_arready = read_ready_q;
    assign s_axil_rvalid = rvalid_q;
    assign s_axil_rdata = rdata_q;
    assign s_axil_rresp = rresp_q;

    // Coefficient command on clk_core. The command pulse lasts one clk_axi cycle, two clk_core
    // cycles, so its first clk_core cycle starts the command. The write pulse is sampled by the
    // coefficient SRAM pins at the next clk_axi edge, before a reset of this port can clear the
    // staged row, so a command that was taken completes with the row staged when it was taken.
    localparam [2:0] CORE_IDLE  = 3'd0;
    localparam [2:0] CORE_WRITE = 3'd1;
    localparam [2:0] CORE_GAP   = 3'd2;
    localparam [2:0] CORE_READ  = 3'd3;
    localparam [2:0] CORE_WAIT  = 3'd4;
    localparam [2:0] CORE_DONE  = 3'd5;

    reg [2:0] core_state_q;
    reg       pulse_seen_q;
    reg       core_read_q;
    reg [5:0] core_row_q;
    reg [1:0] gap_q;
    reg       done_q;
    reg       done_hold_q;
    reg       coef_we_q;
    reg       coef_re_q;

    wire core_start = command_pulse_q & ~pulse_seen_q;

    reg [2:0] core_state_next;

    always @(*) begin
        core_state_next = core_state_q;
        case (core_state_q)
            CORE_IDLE: begin
                if (core_start) begin
                    core_state_next = command_load_q ? CORE_WRITE : CORE_READ;
                end
            end
            CORE_WRITE: begin
                core_state_next = core_read_q ? CORE_GAP : CORE_DONE;
            end
            CORE_GAP: begin
                if (gap_q == 2'd0) begin
                    core_state_next = CORE_READ;
                end
            end
            CORE_READ: begin
                core_state_next = CORE_WAIT;
            end
            CORE_WAIT: begin
                if (coef_rvalid) begin
                    core_state_next = CORE_DONE;
                end
            end
            CORE_DONE: begin
                if (done_hold_q) begin
                    core_state_next = CORE_IDLE;
                end
            end
            default: begin
                core_state_next = CORE_IDLE;
            end
        endcase
    end

    always @(posedge clk_core) begin
        if (core_rst) begin
            core_state_q <= CORE_IDLE;
            pulse_seen_q <= 1'b0;
            core_read_q <= 1'b0;
            gap_q <= 2'd0;
            done_q <= 1'b0;
            done_hold_q <= 1'b0;
            coef_we_q <= 1'b0;
            coef_re_q <= 1'b0;
        end else begin
            core_state_q <= core_state_next;
            pulse_seen_q <= command_pulse_q;
            if (core_start) begin
                core_read_q <= command_read_q;
            end
            gap_q <= (core_state_q == CORE_WRITE) ? 2'd2 : gap_q - {1'b0, gap_q != 2'd0};
            done_q <= (core_state_next == CORE_DONE);
            done_hold_q <= (core_state_q == CORE_DONE);
            coef_we_q <= (core_state_next == CORE_WRITE);
            coef_re_q <= (core_state_next == CORE_READ);
        end
    end

    wire core_row_clock;

    clock_gate u_core_row_gate (
        .clk         (clk_core),
        .enable      (core_start | core_rst),
        .test_enable (scan_en),
        .gated_clk   (core_row_clock)
    );

    always @(posedge core_row_clock) begin
        if (core_rst) begin
            core_row_q <= 6'd0;
        end else begin
            core_row_q <= coef_row_q;
        end
    end

    // The row went to the SRAMs once coef_we_q has been high at a clk_core edge. The record is cleared
    // by the next command's first clk_core cycle, the core reset included, and is not reset, since the
    // core reset must not clear it before the register port reads it at the command's end. It is read
    // together with coef_we_q, whose SRAM edge may be the clk_axi edge at which the command ends.
    reg row_written_q;

    always @(posedge clk_core) begin
        if (command_pulse_q & ~pulse_seen_q) begin
            row_written_q <= 1'b0;
        end else if (coef_we_q) begin
            row_written_q <= 1'b1;
        end
    end

    assign command_written = row_written_q | coef_we_q;

    assign coef_we = coef_we_q;
    assign coef_re = coef_re_q;
    assign coef_addr = core_row_q;
    assign coef_wdata = stage_q;

    // The done level lasts two clk_core cycles, so exactly one clk_axi edge samples it
    assign command_done = done_q;

endmodule
