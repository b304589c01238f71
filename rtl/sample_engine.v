// Back half of the modulator, from the scrambler's symbol pairs to the sample port.
// Pairs cross two register hops into each lane's symbol queue. The NCO starts once the queues hold
// enough symbols that they can never run dry, and from then on each NCO cycle makes one sample pair,
// which reaches the port ten cycles later, until the stream's last symbol has been used. The engine
// also marks the pair that starts each superframe and switches the step eight pairs after it.
module sample_engine #(
    parameter TAPS = 16
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               scan_en,

    // Producer
    input  wire               pair_valid,
    input  wire [19:0]        pair_sym0,
    input  wire [19:0]        pair_sym1,
    input  wire               pair_sof,
    input  wire               pair_last,
    input  wire [31:0]        pair_step,
    output wire               pair_ready,

    // Control
    input  wire               start,
    input  wire [31:0]        start_step,
    output wire               running,

    // Coefficient access
    input  wire               coef_we,
    input  wire               coef_re,
    input  wire [5:0]         coef_addr,
    input  wire [12*TAPS-1:0] coef_wdata,
    output wire [12*TAPS-1:0] coef_rdata0,
    output wire [12*TAPS-1:0] coef_rdata1,
    output wire               coef_rvalid,

    // Sample port
    output wire [11:0]        sample_i0,
    output wire [11:0]        sample_q0,
    output wire [11:0]        sample_i1,
    output wire [11:0]        sample_q1,
    output wire               sample_valid,
    output wire               sample_sf_start,
    output wire               sf_toggle
);

    // Symbols the queues must hold, beyond what the NCO has used, before the first pair
    localparam [5:0] FILL = 6'd12;

    // Distance from a superframe's first symbol to the end of lane 0's window when it is marked
    localparam integer MARK_VALUE = TAPS / 2 + 1;
    localparam [5:0] MARK_DELAY = MARK_VALUE[5:0];

    // Registers from the NCO cycle to the stage before the port
    localparam PIPE = 9;

    localparam QUEUE_DEPTH = 16;

    // Reset copies
    reg rst_control_q;
    reg rst_nco_q;
    reg rst_lane0_q;
    reg rst_lane1_q;
    reg rst_coef0_q;
    reg rst_coef1_q;

    always @(posedge clk) begin
        rst_control_q <= rst;
        rst_nco_q <= rst;
        rst_lane0_q <= rst;
        rst_lane1_q <= rst;
        rst_coef0_q <= rst;
        rst_coef1_q <= rst;
    end

    wire clear = start | rst_control_q;

    // Producer handshake
    reg  pair_ready_q;
    reg  running_q;
    wire accept = pair_valid & pair_ready_q;
    wire room0;
    wire room1;
    reg  last_seen_q;

    always @(posedge clk) begin
        if (rst | start) begin
            pair_ready_q <= 1'b0;
        end else begin
            pair_ready_q <= running_q & ~last_seen_q & ~(accept & pair_last) & room0 & room1;
        end
    end

    assign pair_ready = pair_ready_q;

    // First hop, next to the producer
    reg        hop1_valid_q;
    reg [19:0] hop1_sym0_q;
    reg [19:0] hop1_sym1_q;

    always @(posedge clk) begin
        if (clear) begin
            hop1_valid_q <= 1'b0;
        end else begin
            hop1_valid_q <= accept;
        end
        hop1_sym0_q <= pair_sym0;
        hop1_sym1_q <= pair_sym1;
    end

    // Second hop, one copy beside each lane
    reg        hop2_lane0_valid_q;
    reg [19:0] hop2_lane0_sym0_q;
    reg [19:0] hop2_lane0_sym1_q;
    reg        hop2_lane1_valid_q;
    reg [19:0] hop2_lane1_sym0_q;
    reg [19:0] hop2_lane1_sym1_q;

    always @(posedge clk) begin
        if (clear) begin
            hop2_lane0_valid_q <= 1'b0;
            hop2_lane1_valid_q <= 1'b0;
        end else begin
            hop2_lane0_valid_q <= hop1_valid_q;
            hop2_lane1_valid_q <= hop1_valid_q;
        end
        hop2_lane0_sym0_q <= hop1_sym0_q;
        hop2_lane0_sym1_q <= hop1_sym1_q;
        hop2_lane1_sym0_q <= hop1_sym0_q;
        hop2_lane1_sym1_q <= hop1_sym1_q;
    end

    // NCO control
    // ahead_q counts the symbols taken from the producer that the NCO has not used yet. The NCO may
    // use only symbols taken at least one cycle before, which leaves the queues' writes two cycles to
    // land before the window reads them.
    wire       carry0;
    wire [1:0] advance;
    reg  [5:0] ahead_q;
    reg        nco_run_q;
    reg        nco_done_q;
    wire       too_far = ((ahead_q == 6'd0) & (advance != 2'd0)) | ((ahead_q == 6'd1) & advance[1]);
    wire       stream_end = nco_run_q & last_seen_q & too_far;
    wire       pair_made = nco_run_q & ~stream_end;
    wire       use_one = pair_made & (advance == 2'd1);
    wire       use_two = pair_made & advance[1];
    wire       nco_start = running_q & ~nco_run_q & ~nco_done_q & ((ahead_q >= FILL) | last_seen_q);

    // The outcomes are formed beside the late advance and the late handshake, and chosen at the end
    wire [5:0] ahead_kept = use_two ? ahead_q - 6'd2 : (use_one ? ahead_q - 6'd1 : ahead_q);
    wire [5:0] ahead_grown = use_two ? ahead_q : (use_one ? ahead_q + 6'd1 : ahead_q + 6'd2);

    always @(posedge clk) begin
        if (clear) begin
            ahead_q <= 6'd0;
            last_seen_q <= 1'b0;
            nco_run_q <= 1'b0;
            nco_done_q <= 1'b0;
        end else begin
            ahead_q <= accept ? ahead_grown : ahead_kept;
            if (accept & pair_last) begin
                last_seen_q <= 1'b1;
            end
            if (stream_end) begin
                nco_run_q <= 1'b0;
                nco_done_q <= 1'b1;
            end else if (nco_start) begin
                nco_run_q <= 1'b1;
            end
        end
    end

    // The NCO never overtakes the symbols taken before the stream's last pair
    always @(posedge clk) begin
        if (!clear) begin
            assert (!(nco_run_q & ~last_seen_q & too_far));
        end
    end

    // Superframe marker and step change
    reg        sof_pending_q;
    reg  [5:0] sof_distance_q;
    reg [31:0] step_pending_q;
    reg  [2:0] step_countdown_q;
    wire       sf_hit = pair_made & sof_pending_q & ((sof_distance_q == 6'd0) | ((sof_distance_q == 6'd1) & carry0));
    wire       step_load = (step_countdown_q == 3'd1);
    wire [5:0] distance_start = ahead_q + MARK_DELAY;
    wire [5:0] distance_fresh = use_two ? distance_start - 6'd2 : (use_one ? distance_start - 6'd1 : distance_start);
    wire [5:0] distance_moved = use_two ? sof_distance_q - 6'd2 : (use_one ? sof_distance_q - 6'd1 : sof_distance_q);

    always @(posedge clk) begin
        if (clear) begin
            sof_pending_q <= 1'b0;
            step_countdown_q <= 3'd0;
        end else begin
            if (accept & pair_sof) begin
                sof_pending_q <= 1'b1;
            end else if (sf_hit) begin
                sof_pending_q <= 1'b0;
            end
            if (sf_hit) begin
                step_countdown_q <= 3'd7;
            end else if (step_countdown_q != 3'd0) begin
                step_countdown_q <= step_countdown_q - 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        sof_distance_q <= (accept & pair_sof) ? distance_fresh : distance_moved;
    end

    // Step of the next superframe, on its own gated clock
    wire clk_step;

    clock_gate u_gate_step (
        .clk         (clk),
        .enable      ((accept & pair_sof) | rst_control_q),
        .test_enable (scan_en),
        .gated_clk   (clk_step)
    );

    always @(posedge clk_step) begin
        step_pending_q <= pair_step;
    end

    // NCO
    wire [5:0]             row0;
    wire [5:0]             row1;
    wire [3*(TAPS/2)-1:0]  select_window0;
    wire [3*(TAPS/2)-1:0]  select_window1;
    wire [QUEUE_DEPTH-1:0] select_queue0;
    wire [QUEUE_DEPTH-1:0] select_queue1;
    wire [1:0]             pop_next0;
    wire [1:0]             pop_next1;

    timing_nco #(
        .TAPS        (TAPS),
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_nco (
        .clk            (clk),
        .rst            (rst_nco_q),
        .test_enable    (scan_en),
        .start          (start),
        .start_step     (start_step),
        .step_load      (step_load),
        .step_value     (step_pending_q),
        .run            (nco_run_q),
        .pair_made      (pair_made),
        .carry0         (carry0),
        .advance        (advance),
        .row0           (row0),
        .row1           (row1),
        .select_window0 (select_window0),
        .select_window1 (select_window1),
        .select_queue0  (select_queue0),
        .select_queue1  (select_queue1),
        .pop_next0      (pop_next0),
        .pop_next1      (pop_next1)
    );

    // Pair and marker pipeline
    reg [PIPE-1:0] made_pipe_q;
    reg [PIPE-1:0] mark_pipe_q;

    always @(posedge clk) begin
        if (clear) begin
            made_pipe_q <= {PIPE{1'b0}};
            mark_pipe_q <= {PIPE{1'b0}};
        end else begin
            made_pipe_q <= {made_pipe_q[PIPE-2:0], pair_made};
            mark_pipe_q <= {mark_pipe_q[PIPE-2:0], sf_hit};
        end
    end

    // Running until the last pair has left the port
    always @(posedge clk) begin
        if (start) begin
            running_q <= 1'b1;
        end else if (rst) begin
            running_q <= 1'b0;
        end else if (nco_done_q & ~(|made_pipe_q)) begin
            running_q <= 1'b0;
        end
    end

    assign running = running_q;

    // Coefficient access
    reg  read_pending_q;
    reg  coef_rvalid_q;
    wire sram_enable = running_q | coef_we | coef_re;

    always @(posedge clk) begin
        if (rst) begin
            read_pending_q <= 1'b0;
            coef_rvalid_q <= 1'b0;
        end else begin
            read_pending_q <= coef_re;
            coef_rvalid_q <= read_pending_q;
        end
    end

    assign coef_rvalid = coef_rvalid_q;

    // Clock gates
    wire clk_lane0;
    wire clk_lane1;
    wire clk_sram0;
    wire clk_sram1;
    wire clk_readout0;
    wire clk_readout1;

    clock_gate u_gate_lane0 (
        .clk         (clk),
        .enable      (start | running_q | rst_lane0_q),
        .test_enable (scan_en),
        .gated_clk   (clk_lane0)
    );

    clock_gate u_gate_lane1 (
        .clk         (clk),
        .enable      (start | running_q | rst_lane1_q),
        .test_enable (scan_en),
        .gated_clk   (clk_lane1)
    );

    clock_gate u_gate_sram0 (
        .clk         (clk),
        .enable      (sram_enable | rst_coef0_q),
        .test_enable (scan_en),
        .gated_clk   (clk_sram0)
    );

    clock_gate u_gate_sram1 (
        .clk         (clk),
        .enable      (sram_enable | rst_coef1_q),
        .test_enable (scan_en),
        .gated_clk   (clk_sram1)
    );

    // The pin registers take edges only while running and for a read, so a row that was read back
    // stays at coef_rdata until the next read, whatever is written meanwhile
    clock_gate u_gate_readout0 (
        .clk         (clk),
        .enable      (running_q | read_pending_q | rst_coef0_q),
        .test_enable (scan_en),
        .gated_clk   (clk_readout0)
    );

    clock_gate u_gate_readout1 (
        .clk         (clk),
        .enable      (running_q | read_pending_q | rst_coef1_q),
        .test_enable (scan_en),
        .gated_clk   (clk_readout1)
    );

    // Symbol queues
    wire [19:0] head0_lane0;
    wire [19:0] head1_lane0;
    wire [19:0] head0_lane1;
    wire [19:0] head1_lane1;

    symbol_queue #(
        .DEPTH (QUEUE_DEPTH)
    ) u_queue0 (
        .clk        (clk_lane0),
        .clear      (start | rst_lane0_q),
        .pop        (select_queue0),
        .pop_next   (pop_next0),
        .reserve    (accept),
        .write      (hop2_lane0_valid_q),
        .write_next (hop1_valid_q),
        .write_sym0 (hop2_lane0_sym0_q),
        .write_sym1 (hop2_lane0_sym1_q),
        .room       (room0),
        .head0      (head0_lane0),
        .head1      (head1_lane0)
    );

    symbol_queue #(
        .DEPTH (QUEUE_DEPTH)
    ) u_queue1 (
        .clk        (clk_lane1),
        .clear      (start | rst_lane1_q),
        .pop        (select_queue1),
        .pop_next   (pop_next1),
        .reserve    (accept),
        .write      (hop2_lane1_valid_q),
        .write_next (hop1_valid_q),
        .write_sym0 (hop2_lane1_sym0_q),
        .write_sym1 (hop2_lane1_sym1_q),
        .room       (room1),
        .head0      (head0_lane1),
        .head1      (head1_lane1)
    );

    // Lanes
    wire [11:0] lane0_i;
    wire [11:0] lane0_q;
    wire [11:0] lane1_i;
    wire [11:0] lane1_q;

    shaper_lane #(
        .TAPS (TAPS)
    ) u_lane0 (
        .clk_datapath    (clk_lane0),
        .clk_sram        (clk_sram0),
        .clk_readout     (clk_readout0),
        .rst_readout     (rst_coef0_q),
        .select          (select_window0),
        .head0           (head0_lane0),
        .head1           (head1_lane0),
        .row             (row0),
        .host_access     (~running_q),
        .sram_enable     (sram_enable),
        .coef_write      (coef_we),
        .coef_address    (coef_addr),
        .coef_write_data (coef_wdata),
        .coef_read_data  (coef_rdata0),
        .sample_i        (lane0_i),
        .sample_q        (lane0_q)
    );

    shaper_lane #(
        .TAPS (TAPS)
    ) u_lane1 (
        .clk_datapath    (clk_lane1),
        .clk_sram        (clk_sram1),
        .clk_readout     (clk_readout1),
        .rst_readout     (rst_coef1_q),
        .select          (select_window1),
        .head0           (head0_lane1),
        .head1           (head1_lane1),
        .row             (row1),
        .host_access     (~running_q),
        .sram_enable     (sram_enable),
        .coef_write      (coef_we),
        .coef_address    (coef_addr),
        .coef_write_data (coef_wdata),
        .coef_read_data  (coef_rdata1),
        .sample_i        (lane1_i),
        .sample_q        (lane1_q)
    );

    // Sample port registers
    wire        port_valid = made_pipe_q[PIPE-1];
    reg  [11:0] sample_i0_q;
    reg  [11:0] sample_q0_q;
    reg  [11:0] sample_i1_q;
    reg  [11:0] sample_q1_q;
    reg         sample_valid_q;
    reg         sample_sf_start_q;

    always @(posedge clk) begin
        if (rst) begin
            sample_i0_q <= 12'd0;
            sample_q0_q <= 12'd0;
            sample_i1_q <= 12'd0;
            sample_q1_q <= 12'd0;
            sample_valid_q <= 1'b0;
            sample_sf_start_q <= 1'b0;
        end else begin
            sample_i0_q <= port_valid ? lane0_i : 12'd0;
            sample_q0_q <= port_valid ? lane0_q : 12'd0;
            sample_i1_q <= port_valid ? lane1_i : 12'd0;
            sample_q1_q <= port_valid ? lane1_q : 12'd0;
            sample_valid_q <= port_valid;
            sample_sf_start_q <= mark_pipe_q[PIPE-1];
        end
    end

    assign sample_i0 = sample_i0_q;
    assign sample_q0 = sample_q0_q;
    assign sample_i1 = sample_i1_q;
    assign sample_q1 = sample_q1_q;
    assign sample_valid = sample_valid_q;
    assign sample_sf_start = sample_sf_start_q;

    // Superframe toggle, read in STATUS: inverted in every cycle in which the port shows a marked pair.
    // It stands beside the port register and shares its reset, so that the core reset clears it.
    reg sf_toggle_q;

    always @(posedge clk) begin
        if (rst) begin
            sf_toggle_q <= 1'b0;
        end else if (sample_sf_start_q) begin
            sf_toggle_q <= ~sf_toggle_q;
        end
    end

    assign sf_toggle = sf_toggle_q;

endmodule
