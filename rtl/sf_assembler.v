// Superframe assembler: builds the superframe symbol stream, two symbols per pair.
// The sequencer issues one pair command a cycle, the field generator turns it into symbols, the
// scrambler (outside this unit) rotates them, and the pair queue hands them to the sample engine.
// The pipeline from a command to the queue never stalls: the sequencer issues only while the
// queue has a free entry for every pair in flight.
module sf_assembler #(
    parameter TAPS = 16
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        commit_pending,
    output wire        commit_ack,
    input  wire [31:0] shadow_step,
    input  wire [8:0]  shadow_blocks,
    input  wire [3:0]  shadow_format,
    input  wire [7:0]  shadow_sosf_index,
    input  wire [17:0] shadow_scramble_ref,
    input  wire [17:0] shadow_scramble_data,
    input  wire        shadow_invert,
    output wire [31:0] active_step,
    output wire [8:0]  active_blocks,
    output wire [3:0]  active_format,
    output wire [7:0]  active_sosf_index,
    output wire [17:0] active_scramble_ref,
    output wire [17:0] active_scramble_data,
    output wire        active_invert,
    output wire        core_running,
    input  wire        not_empty,
    input  wire        more_than_one,
    input  wire [11:0] occupancy,
    input  wire [63:0] read_data,
    output wire        read_request,
    output wire        abandon,
    output wire        gen_valid,
    output wire [19:0] gen_sym0,
    output wire [19:0] gen_sym1,
    output wire        gen_sof,
    output wire        gen_last,
    output wire        gen_ref,
    input  wire        scrambled_valid,
    input  wire [19:0] scrambled_sym0,
    input  wire [19:0] scrambled_sym1,
    input  wire        scrambled_sof,
    input  wire        scrambled_last,
    output wire        engine_start,
    output wire [31:0] engine_start_step,
    input  wire        engine_running,
    output wire        pair_valid,
    output wire [19:0] pair_sym0,
    output wire [19:0] pair_sym1,
    output wire        pair_sof,
    output wire        pair_last,
    output wire [31:0] pair_step,
    input  wire        pair_ready,
    output wire [31:0] frames,
    output wire [31:0] dummies,
    output wire [31:0] underruns
);

    // Entries of the pair queue, and so the sequencer's credit
    localparam QUEUE_DEPTH = 10;

    wire       load_all;
    wire       sf_start;
    wire       sequencer_active;
    wire       pop = pair_valid & pair_ready;
    wire       cmd_valid;
    wire [2:0] cmd_kind;
    wire [7:0] cmd_index;
    wire [1:0] cmd_phase;
    wire       cmd_half;
    wire       cmd_sof;
    wire       cmd_last;
    wire       cmd_ref;
    wire [6:0] frame_pls;
    wire       frame_chosen;

    sf_config u_config (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .load_all             (load_all),
        .sf_start             (sf_start),
        .commit_pending       (commit_pending),
        .commit_ack           (commit_ack),
        .shadow_step          (shadow_step),
        .shadow_blocks        (shadow_blocks),
        .shadow_format        (shadow_format),
        .shadow_sosf_index    (shadow_sosf_index),
        .shadow_scramble_ref  (shadow_scramble_ref),
        .shadow_scramble_data (shadow_scramble_data),
        .shadow_invert        (shadow_invert),
        .active_step          (active_step),
        .active_blocks        (active_blocks),
        .active_format        (active_format),
        .active_sosf_index    (active_sosf_index),
        .active_scramble_ref  (active_scramble_ref),
        .active_scramble_data (active_scramble_data),
        .active_invert        (active_invert)
    );

    sf_sequencer #(
        .TAPS    (TAPS),
        .CREDITS (QUEUE_DEPTH)
    ) u_sequencer (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .enable        (enable),
        .active_blocks (active_blocks),
        .load_all      (load_all),
        .sf_start      (sf_start),
        .engine_start  (engine_start),
        .active        (sequencer_active),
        .not_empty     (not_empty),
        .more_than_one (more_than_one),
        .occupancy     (occupancy),
        .read_data     (read_data),
        .read_request  (read_request),
        .abandon       (abandon),
        .pop           (pop),
        .cmd_valid     (cmd_valid),
        .cmd_kind      (cmd_kind),
        .cmd_index     (cmd_index),
        .cmd_phase     (cmd_phase),
        .cmd_half      (cmd_half),
        .cmd_sof       (cmd_sof),
        .cmd_last      (cmd_last),
        .cmd_ref       (cmd_ref),
        .frame_pls     (frame_pls),
        .frame_chosen  (frame_chosen),
        .frames        (frames),
        .dummies       (dummies),
        .underruns     (underruns)
    );

    sf_field_gen u_field_gen (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .cmd_valid    (cmd_valid),
        .cmd_kind     (cmd_kind),
        .cmd_index    (cmd_index),
        .cmd_phase    (cmd_phase),
        .cmd_half     (cmd_half),
        .cmd_sof      (cmd_sof),
        .cmd_last     (cmd_last),
        .cmd_ref      (cmd_ref),
        .frame_pls    (frame_pls),
        .frame_chosen (frame_chosen),
        .sosf_index   (active_sosf_index),
        .sf_format    (active_format),
        .read_data    (read_data),
        .gen_valid    (gen_valid),
        .gen_sym0     (gen_sym0),
        .gen_sym1     (gen_sym1),
        .gen_sof      (gen_sof),
        .gen_last     (gen_last),
        .gen_ref      (gen_ref)
    );

    // Queue toward the engine
    wire [41:0] head;

    pair_queue #(
        .DEPTH (QUEUE_DEPTH),
        .WIDTH (42)
    ) u_queue (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .write      (scrambled_valid),
        .write_data ({scrambled_sof, scrambled_last, scrambled_sym1, scrambled_sym0}),
        .pop        (pop),
        .head_valid (pair_valid),
        .head_data  (head)
    );

    assign pair_sym0 = head[19:0];
    assign pair_sym1 = head[39:20];
    assign pair_last = head[40];
    assign pair_sof = head[41];

    // The active step changes only at a superframe start, long after the previous start's pair has
    // left the queue, so it can go with the start pair without being queued.
    assign pair_step = active_step;
    assign engine_start_step = active_step;

    reg running_q;

    always @(posedge clk) begin
        if (rst) begin
            running_q <= 1'b0;
        end else begin
            running_q <= sequencer_active | engine_running;
        end
    end

    assign core_running = running_q;

endmodule
