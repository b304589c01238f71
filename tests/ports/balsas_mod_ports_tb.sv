`timescale 1ns/1ps

// Port-level testbench of balsas_mod: withdrawn accesses, stream rate, commit timing and word conservation
module balsas_mod_ports_tb;

    localparam logic [11:0] REG_ID            = 12'h000;
    localparam logic [11:0] REG_CONTROL       = 12'h004;
    localparam logic [11:0] REG_STATUS        = 12'h008;
    localparam logic [11:0] REG_STEP          = 12'h010;
    localparam logic [11:0] REG_SF_BLOCKS     = 12'h014;
    localparam logic [11:0] REG_SF_FORMAT     = 12'h018;
    localparam logic [11:0] REG_SPECTRUM      = 12'h028;
    localparam logic [11:0] REG_FRAMES        = 12'h030;
    localparam logic [11:0] REG_DUMMIES       = 12'h034;
    localparam logic [11:0] REG_UNDERRUNS     = 12'h038;
    localparam logic [11:0] REG_DROPPED       = 12'h03C;
    localparam logic [11:0] REG_COEF_ROW      = 12'h040;
    localparam logic [11:0] REG_COEF_CMD      = 12'h044;
    localparam logic [11:0] REG_COEF_STAGE    = 12'h080;
    localparam logic [11:0] REG_COEF_READBACK = 12'h0C0;

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    localparam logic [31:0] STATUS_RUNNING        = 32'h01;
    localparam logic [31:0] STATUS_COMMIT_PENDING = 32'h02;
    localparam logic [31:0] STATUS_STOPPING       = 32'h08;

    // Minimum reset lengths of the specification, in their own clocks
    localparam int CORE_RESET_CYCLES = 32;
    localparam int AXI_RESET_CYCLES  = 16;

    localparam int BLOCK_SYMBOLS = 1476;
    localparam int MAX_LOG       = 8192;

    // Ports
    logic        clk_core;
    logic        clk_axi;
    logic        rst_core_n;
    logic        rst_axi_n;
    logic [63:0] s_axis_tdata;
    logic        s_axis_tvalid;
    logic        s_axis_tlast;
    wire         s_axis_tready;
    wire  [11:0] sample_i0;
    wire  [11:0] sample_q0;
    wire  [11:0] sample_i1;
    wire  [11:0] sample_q1;
    wire         sample_valid;
    wire         sample_sf_start;
    logic [11:0] s_axil_awaddr;
    logic        s_axil_awvalid;
    wire         s_axil_awready;
    logic [31:0] s_axil_wdata;
    logic [3:0]  s_axil_wstrb;
    logic        s_axil_wvalid;
    wire         s_axil_wready;
    wire  [1:0]  s_axil_bresp;
    wire         s_axil_bvalid;
    logic        s_axil_bready;
    logic [11:0] s_axil_araddr;
    logic        s_axil_arvalid;
    wire         s_axil_arready;
    wire  [31:0] s_axil_rdata;
    wire  [1:0]  s_axil_rresp;
    wire         s_axil_rvalid;
    logic        s_axil_rready;
    logic        scan_en;
    logic [15:0] scan_in;
    wire  [15:0] scan_out;

    balsas_mod dut (
        .clk_core        (clk_core),
        .clk_axi         (clk_axi),
        .rst_core_n      (rst_core_n),
        .rst_axi_n       (rst_axi_n),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tlast    (s_axis_tlast),
        .s_axis_tready   (s_axis_tready),
        .sample_i0       (sample_i0),
        .sample_q0       (sample_q0),
        .sample_i1       (sample_i1),
        .sample_q1       (sample_q1),
        .sample_valid    (sample_valid),
        .sample_sf_start (sample_sf_start),
        .s_axil_awaddr   (s_axil_awaddr),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (s_axil_awready),
        .s_axil_wdata    (s_axil_wdata),
        .s_axil_wstrb    (s_axil_wstrb),
        .s_axil_wvalid   (s_axil_wvalid),
        .s_axil_wready   (s_axil_wready),
        .s_axil_bresp    (s_axil_bresp),
        .s_axil_bvalid   (s_axil_bvalid),
        .s_axil_bready   (s_axil_bready),
        .s_axil_araddr   (s_axil_araddr),
        .s_axil_arvalid  (s_axil_arvalid),
        .s_axil_arready  (s_axil_arready),
        .s_axil_rdata    (s_axil_rdata),
        .s_axil_rresp    (s_axil_rresp),
        .s_axil_rvalid   (s_axil_rvalid),
        .s_axil_rready   (s_axil_rready),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    string  test_name;
    real    period_ns;
    real    quarter_ns;
    longint cycle;
    longint watchdog_cycles;
    int     taps;
    int     stage_words;

    task automatic fail(input string reason);
        $display("PORTS FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
        $finish;
    endtask

    // A miss ends its trial but not the run, so that every trial of a test is reported
    int    misses;
    string first_miss;

    task automatic miss(input string reason);
        $display("miss: %s (cycle %0d)", reason, cycle);
        if (misses == 0) begin
            first_miss = reason;
        end
        misses++;
    endtask

    task automatic pass_or_misses(input string summary);
        if (misses != 0) begin
            fail($sformatf("%0d missed, the first: %s", misses, first_miss));
        end
        pass(summary);
    endtask

    task automatic pass(input string summary);
        $display("PORTS PASS %s: %s", test_name, summary);
        $finish;
    endtask

    // Clocks: clk_axi rises with every second rising edge of clk_core. Inputs change at the rising
    // edge of tick_core or tick_axi, a quarter period after the clock edge, and outputs are sampled
    // at their falling edge, a quarter period before the next clock edge.
    logic tick_core;
    logic tick_axi;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.7407;
        end
        quarter_ns = period_ns / 4.0;
        clk_core = 1'b0;
        clk_axi = 1'b0;
        tick_core = 1'b0;
        tick_axi = 1'b0;
        #(2.0 * quarter_ns);
        forever begin
            clk_core = 1'b1;
            clk_axi = ~clk_axi;
            #(quarter_ns);
            tick_core = 1'b1;
            if (clk_axi) begin
                tick_axi = 1'b1;
            end
            #(quarter_ns);
            clk_core = 1'b0;
            #(quarter_ns);
            tick_core = 1'b0;
            if (!clk_axi) begin
                tick_axi = 1'b0;
            end
            #(quarter_ns);
        end
    end

    // cycle numbers the clk_core cycle that begins at each rising edge. At the falling edge of
    // tick_axi it is the second clk_core cycle of the clk_axi cycle.
    initial begin
        cycle = 0;
        watchdog_cycles = 2000000;
    end

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
    end

    always @(negedge tick_core) begin
        if (cycle > watchdog_cycles) begin
            fail("watchdog");
        end
    end

    // Sample monitor
    longint pair_count;
    longint pair_first_cycle;
    int     marks [$];
    bit     pairs_continuous;
    bit     pair_gap_seen;
    bit     run_seen;
    logic [11:0] log_q0 [0:MAX_LOG-1];
    logic [11:0] log_q1 [0:MAX_LOG-1];

    function automatic void monitor_clear();
        pair_count = 0;
        marks.delete();
        pair_gap_seen = 1'b0;
        run_seen = 1'b0;
    endfunction

    initial begin
        monitor_clear();
        pairs_continuous = 1'b0;
    end

    always @(negedge tick_core) begin
        if (sample_valid === 1'b1) begin
            if (pair_count == 0) begin
                pair_first_cycle = cycle;
            end
            if (sample_sf_start === 1'b1) begin
                marks.push_back(int'(pair_count));
            end
            if (pair_count < MAX_LOG) begin
                log_q0[pair_count] = sample_q0;
                log_q1[pair_count] = sample_q1;
            end
            pair_count++;
            run_seen = 1'b1;
        end else if (run_seen && pairs_continuous) begin
            pair_gap_seen = 1'b1;
        end
    end

    // Register-port master, with bready and rready held high
    int bvalid_count;
    int rvalid_count;

    initial begin
        s_axil_awaddr = '0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b1;
        s_axil_araddr = '0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b1;
        scan_en = 1'b0;
        scan_in = '0;
        bvalid_count = 0;
        rvalid_count = 0;
    end

    always @(negedge tick_axi) begin
        if (s_axil_bvalid === 1'b1) begin
            bvalid_count++;
        end
        if (s_axil_rvalid === 1'b1) begin
            rvalid_count++;
        end
    end

    // Handshake cycle of the last write: the first clk_core cycle of its ready cycle
    longint write_ready_cycle;

    task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
        int wait_cycles;
        @(posedge tick_axi);
        s_axil_awaddr <= addr;
        s_axil_wdata <= data;
        s_axil_wstrb <= 4'hF;
        s_axil_awvalid <= 1'b1;
        s_axil_wvalid <= 1'b1;
        wait_cycles = 0;
        do begin
            @(negedge tick_axi);
            wait_cycles++;
            if (wait_cycles > 256) begin
                fail($sformatf("write to %h not taken", addr));
            end
        end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1));
        write_ready_cycle = cycle - 1;
        @(posedge tick_axi);
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
        wait_cycles = 0;
        forever begin
            @(negedge tick_axi);
            if (s_axil_bvalid === 1'b1) begin
                resp = s_axil_bresp;
                break;
            end
            wait_cycles++;
            if (wait_cycles > 256) begin
                fail($sformatf("no response to the write to %h", addr));
            end
        end
    endtask

    task automatic axi_read(input logic [11:0] addr, output logic [1:0] resp, output logic [31:0] data);
        int wait_cycles;
        @(posedge tick_axi);
        s_axil_araddr <= addr;
        s_axil_arvalid <= 1'b1;
        wait_cycles = 0;
        do begin
            @(negedge tick_axi);
            wait_cycles++;
            if (wait_cycles > 256) begin
                fail($sformatf("read of %h not taken", addr));
            end
        end while (s_axil_arready !== 1'b1);
        @(posedge tick_axi);
        s_axil_arvalid <= 1'b0;
        wait_cycles = 0;
        forever begin
            @(negedge tick_axi);
            if (s_axil_rvalid === 1'b1) begin
                resp = s_axil_rresp;
                data = s_axil_rdata;
                break;
            end
            wait_cycles++;
            if (wait_cycles > 256) begin
                fail($sformatf("no response to the read of %h", addr));
            end
        end
    endtask

    task automatic write_okay(input logic [11:0] addr, input logic [31:0] data);
        logic [1:0] resp;
        axi_write(addr, data, resp);
        if (resp !== RESP_OKAY) begin
            fail($sformatf("write %h to %h answered %b, expected OKAY", data, addr, resp));
        end
    endtask

    task automatic read_okay(input logic [11:0] addr, output logic [31:0] data);
        logic [1:0] resp;
        axi_read(addr, resp, data);
        if (resp !== RESP_OKAY) begin
            fail($sformatf("read of %h answered %b, expected OKAY", addr, resp));
        end
    endtask

    task automatic wait_core(input int count);
        repeat (count) @(posedge tick_core);
    endtask

    task automatic wait_axi(input int count);
        repeat (count) @(posedge tick_axi);
    endtask

    // Resets, each held for its minimum length
    task automatic reset_both();
        rst_core_n = 1'b0;
        rst_axi_n = 1'b0;
        wait_core(CORE_RESET_CYCLES);
        @(posedge tick_axi);
        rst_core_n <= 1'b1;
        rst_axi_n <= 1'b1;
        wait_axi(8);
    endtask

    task automatic reset_core();
        @(posedge tick_core);
        rst_core_n <= 1'b0;
        wait_core(CORE_RESET_CYCLES);
        rst_core_n <= 1'b1;
        wait_axi(8);
    endtask

    // Drops the register-port reset at the current drive point and releases it after its minimum length
    task automatic axi_reset_now();
        rst_axi_n <= 1'b0;
        wait_axi(AXI_RESET_CYCLES);
        rst_axi_n <= 1'b1;
        wait_axi(8);
    endtask

    task automatic wait_stopped(input int limit);
        logic [31:0] status;
        int polls;
        polls = 0;
        do begin
            read_okay(REG_STATUS, status);
            polls++;
            if (polls > limit) begin
                fail("the modulator did not stop");
            end
        end while ((status & STATUS_RUNNING) != 0);
    endtask

    // Coefficient rows: small positive values keep every sum unsaturated, so that a changed Q sign
    // always shows in the samples
    function automatic logic [255:0] coef_row(input int row, input int table_index);
        logic [255:0] value;
        value = '0;
        for (int t = 0; t < taps; t++) begin
            value[12 * t +: 12] = 12'(40 + 3 * t + row + 5 * table_index);
        end
        return value;
    endfunction

    task automatic coef_load_row(input int row, input logic [255:0] value);
        write_okay(REG_COEF_ROW, row);
        for (int i = 0; i < stage_words; i++) begin
            write_okay(REG_COEF_STAGE + 12'(4 * i), value[32 * i +: 32]);
        end
        write_okay(REG_COEF_CMD, 32'd1);
    endtask

    task automatic coef_load_table(input int table_index);
        for (int row = 0; row < 64; row++) begin
            coef_load_row(row, coef_row(row, table_index));
        end
    endtask

    task automatic coef_read_row(input int row, input int lane, output logic [255:0] value);
        logic [31:0] data;
        value = '0;
        write_okay(REG_COEF_ROW, row);
        write_okay(REG_COEF_CMD, 32'd2 | 32'(lane << 2));
        for (int i = 0; i < stage_words; i++) begin
            read_okay(REG_COEF_READBACK + 12'(4 * i), data);
            value[32 * i +: 32] = data;
        end
    endtask

    // Stream driver. Frames have 300 to 500 slots and no pilots. A word, once offered, is held until
    // it is taken.
    bit     stream_on;
    int     stream_percent;
    int     frame_left;
    longint words_offered;
    longint words_taken;
    bit     word_taken;

    initial begin
        stream_on = 1'b0;
        stream_percent = 100;
        frame_left = 0;
        words_offered = 0;
        words_taken = 0;
        word_taken = 1'b0;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = '0;
        s_axis_tlast = 1'b0;
    end

    // Queued frames go ahead of the random stream. The words from hold_from on wait for release_cycle.
    logic [63:0] queued_words [$];
    bit          queued_last [$];
    int          queued_sent;
    int          hold_from;
    longint      release_cycle;

    initial begin
        queued_sent = 0;
        hold_from = 0;
        release_cycle = 0;
    end

    task automatic queue_frame(input int slots);
        queued_words.push_back({4'h8, 35'd0, 9'(slots), 8'd0, 1'b0, 7'($urandom_range(0, 127))});
        queued_last.push_back(1'b0);
        for (int n = 0; n < 30 * slots; n++) begin
            queued_words.push_back({4'h0, 28'($urandom()), 32'($urandom())});
            queued_last.push_back(n == 30 * slots - 1);
        end
    endtask

    function automatic void next_word(output logic [63:0] word, output logic last);
        int slots;
        if (frame_left == 0) begin
            slots = $urandom_range(300, 500);
            word = {4'h8, 35'd0, 9'(slots), 8'd0, 1'b0, 7'($urandom_range(0, 127))};
            last = 1'b0;
            frame_left = 30 * slots;
        end else begin
            word = {4'h0, 28'($urandom()), 32'($urandom())};
            frame_left--;
            last = (frame_left == 0);
        end
    endfunction

    always @(negedge tick_core) begin
        word_taken = s_axis_tvalid && s_axis_tready === 1'b1;
        if (s_axis_tvalid) begin
            words_offered++;
        end
        if (word_taken) begin
            words_taken++;
        end
    end

    always @(posedge tick_core) begin
        logic [63:0] word;
        logic last;
        if (!s_axis_tvalid || word_taken) begin
            if (queued_words.size() != 0 && (queued_sent < hold_from || cycle >= release_cycle)) begin
                s_axis_tvalid <= 1'b1;
                s_axis_tdata <= queued_words.pop_front();
                s_axis_tlast <= queued_last.pop_front();
                queued_sent++;
            end else if (stream_on && $urandom_range(0, 99) < stream_percent) begin
                next_word(word, last);
                s_axis_tvalid <= 1'b1;
                s_axis_tdata <= word;
                s_axis_tlast <= last;
            end else begin
                s_axis_tvalid <= 1'b0;
                s_axis_tdata <= '0;
                s_axis_tlast <= 1'b0;
            end
        end
    end

    // Withdrawn accesses. The request is presented, sampled by the block at clk_axi edge 1, and
    // withdrawn together with the register-port reset before edge 2 (late = 0) or before edge 3
    // (late = 1), the master being reset with the port.
    task automatic withdraw_at_reset(input bit is_write, input logic [11:0] addr, input logic [31:0] data,
                                     input bit late, input string label);
        @(posedge tick_axi);
        bvalid_count = 0;
        rvalid_count = 0;
        if (is_write) begin
            s_axil_awaddr <= addr;
            s_axil_wdata <= data;
            s_axil_wstrb <= 4'hF;
            s_axil_awvalid <= 1'b1;
            s_axil_wvalid <= 1'b1;
        end else begin
            s_axil_araddr <= addr;
            s_axil_arvalid <= 1'b1;
        end
        @(posedge tick_axi);
        if (late) begin
            @(posedge tick_axi);
            if ((is_write ? s_axil_awready : s_axil_arready) !== 1'b1) begin
                fail($sformatf("%s: the ready is not high after edge 2, so the timing is not the one tested", label));
            end
        end
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
        s_axil_arvalid <= 1'b0;
        axi_reset_now();
    endtask

    // withdrawn_write
    task automatic check_status(input string label, input logic [31:0] mask, input logic [31:0] expected,
                                input string what, output bit ok);
        logic [31:0] status;
        ok = 1'b1;
        read_okay(REG_STATUS, status);
        if ((status & mask) !== expected) begin
            miss($sformatf("%s: STATUS %h after the reset, %s", label, status, what));
            ok = 1'b0;
        end
    endtask

    task automatic withdrawn_enable(input bit late);
        string label;
        bit ok;
        reset_core();
        pairs_continuous = 1'b0;
        label = $sformatf("ENABLE=1 withdrawn %s", late ? "between edges 2 and 3" : "between edges 1 and 2");
        monitor_clear();
        withdraw_at_reset(1'b1, REG_CONTROL, 32'd1, late, label);
        if (bvalid_count != 0) begin
            miss($sformatf("%s: BVALID came for the withdrawn write", label));
            return;
        end
        check_status(label, STATUS_RUNNING, 32'd0, "the withdrawn write started the modulator", ok);
        if (!ok) begin
            return;
        end
        wait_core(128);
        if (run_seen) begin
            miss($sformatf("%s: sample_valid rose, so the withdrawn write started the modulator", label));
            return;
        end
        $display("note: %s: no response, stopped", label);
    endtask

    task automatic withdrawn_disable(input bit late);
        string label;
        bit ok;
        reset_core();
        pairs_continuous = 1'b0;
        label = $sformatf("ENABLE=0 withdrawn while running %s", late ? "between edges 2 and 3" : "between edges 1 and 2");
        write_okay(REG_SF_BLOCKS, 32'd1);
        monitor_clear();
        write_okay(REG_CONTROL, 32'd1);
        wait_core(200);
        if (!run_seen) begin
            miss($sformatf("%s: no pairs after the enable", label));
            return;
        end
        pairs_continuous = 1'b1;
        withdraw_at_reset(1'b1, REG_CONTROL, 32'd0, late, label);
        if (bvalid_count != 0) begin
            miss($sformatf("%s: BVALID came for the withdrawn write", label));
            return;
        end
        check_status(label, STATUS_RUNNING | STATUS_STOPPING, STATUS_RUNNING,
                     "the withdrawn write stopped the modulator", ok);
        if (!ok) begin
            pairs_continuous = 1'b0;
            return;
        end
        wait_core(BLOCK_SYMBOLS * 2 + 400);
        if (pair_gap_seen) begin
            miss($sformatf("%s: sample_valid fell, so the withdrawn write stopped the modulator", label));
            return;
        end
        pairs_continuous = 1'b0;
        write_okay(REG_CONTROL, 32'd0);
        wait_stopped(4000);
        $display("note: %s: no response, still running", label);
    endtask

    task automatic withdrawn_load(input bit late);
        string label;
        logic [255:0] old_row;
        logic [255:0] new_row;
        logic [255:0] seen;
        logic [31:0] data;
        int row;
        reset_core();
        pairs_continuous = 1'b0;
        label = $sformatf("COEF_CMD LOAD withdrawn %s", late ? "between edges 2 and 3" : "between edges 1 and 2");
        row = late ? 21 : 12;
        old_row = coef_row(row, 0);
        new_row = coef_row(row, 3);
        coef_load_row(row, old_row);
        write_okay(REG_COEF_ROW, row);
        for (int i = 0; i < stage_words; i++) begin
            write_okay(REG_COEF_STAGE + 12'(4 * i), new_row[32 * i +: 32]);
        end
        withdraw_at_reset(1'b1, REG_COEF_CMD, 32'd1, late, label);
        wait_axi(64);
        if (bvalid_count != 0) begin
            miss($sformatf("%s: BVALID came for the withdrawn write", label));
            return;
        end
        read_okay(REG_COEF_ROW, data);
        if (data !== 32'd0) begin
            miss($sformatf("%s: COEF_ROW reads %h after the register-port reset, expected 0", label, data));
            return;
        end
        for (int i = 0; i < stage_words; i++) begin
            read_okay(REG_COEF_STAGE + 12'(4 * i), data);
            if (data !== 32'd0) begin
                miss($sformatf("%s: COEF_STAGE[%0d] reads %h after the register-port reset, expected 0", label, i, data));
                return;
            end
        end
        for (int lane = 0; lane < 2; lane++) begin
            coef_read_row(row, lane, seen);
            if (seen !== old_row) begin
                miss($sformatf("%s: lane %0d SRAM row %0d reads %h, expected the old row %h%s", label, lane, row,
                               seen, old_row, seen === new_row ? " (the withdrawn row was loaded)" : ""));
                return;
            end
        end
        $display("note: %s: no response, both SRAMs keep the old row", label);
    endtask

    // withdrawn_read
    task automatic withdrawn_read_trial(input bit late);
        string label;
        logic [31:0] data;
        reset_core();
        pairs_continuous = 1'b0;
        label = $sformatf("read withdrawn %s", late ? "between edges 2 and 3" : "between edges 1 and 2");
        withdraw_at_reset(1'b0, REG_ID, 32'd0, late, label);
        wait_axi(64);
        if (rvalid_count != 0) begin
            miss($sformatf("%s: RVALID came for the withdrawn read", label));
            return;
        end
        read_okay(REG_ID, data);
        if (data[31:16] !== 16'hBA15) begin
            miss($sformatf("%s: ID reads %h after the reset", label, data));
            return;
        end
        $display("note: %s: no response", label);
    endtask

    // stream_rate. A window of 256 offered words is judged only if the buffer had room throughout it.
    // The read side need not read at all, so that holds for sure only while at most 2,048 words have
    // been taken since the buffer was empty.
    localparam int WINDOW = 256;
    bit     rate_on;
    int     window_offered;
    int     window_taken;
    int     windows_judged;
    int     window_least;
    longint window_least_start;
    longint window_start_word;
    longint rate_first_word;
    longint rate_first_offered;

    initial begin
        rate_on = 1'b0;
    end

    always @(negedge tick_core) begin
        if (rate_on && s_axis_tvalid) begin
            window_offered++;
            if (s_axis_tready === 1'b1) begin
                window_taken++;
            end
            if (window_offered == WINDOW) begin
                if (words_taken - rate_first_word <= 2048) begin
                    windows_judged++;
                    if (window_taken < window_least) begin
                        window_least = window_taken;
                        window_least_start = window_start_word - rate_first_offered;
                    end
                end else begin
                    rate_on = 1'b0;
                end
                window_start_word = words_offered;
                window_offered = 0;
                window_taken = 0;
            end
        end
    end

    task automatic stream_rate_test();
        logic [31:0] data;
        longint enable_words;
        longint fill_words;
        longint stored_words;
        int idle;
        coef_load_table(0);
        write_okay(REG_STEP, 32'hABAE2D49);
        write_okay(REG_SF_BLOCKS, 32'd2);

        // Rate from a part-filled buffer. About 300 words are stored while stopped, so that the first
        // frame after the SOSF and SFFI is a data frame and the read side reads while the port is judged.
        window_offered = 0;
        window_taken = 0;
        windows_judged = 0;
        window_least = WINDOW;
        window_least_start = 0;
        frame_left = 0;
        rate_first_word = words_taken;
        stream_percent = 100;
        stream_on = 1'b1;
        wait (words_taken - rate_first_word >= 300);
        stream_on = 1'b0;
        wait_core(16);
        stored_words = words_taken - rate_first_word;
        write_okay(REG_CONTROL, 32'd1);
        @(posedge tick_core);
        stream_on = 1'b1;
        rate_first_offered = words_offered;
        window_start_word = words_offered;
        rate_on = 1'b1;
        wait (!rate_on);
        stream_on = 1'b0;
        $display("note: %0d words stored before the enable, %0d windows of %0d words judged after it, fewest taken %0d (window from word %0d)",
                 stored_words, windows_judged, WINDOW, window_least, window_least_start);
        if (windows_judged < 4) begin
            fail($sformatf("only %0d windows judged", windows_judged));
        end
        if (window_least < WINDOW) begin
            fail($sformatf("the port took only %0d of %0d offered words (window from word %0d) while the buffer had room",
                           window_least, WINDOW, window_least_start));
        end
        reset_core();

        // Sustained run from a full buffer at 90% of cycles
        write_okay(REG_STEP, 32'hF0000000);
        frame_left = 0;
        stream_percent = 100;
        stream_on = 1'b1;
        enable_words = words_taken;
        idle = 0;
        while (idle < 64) begin
            @(negedge tick_core);
            idle = s_axis_tready === 1'b1 ? 0 : idle + 1;
            if (words_taken - enable_words > 3000) begin
                fail("the buffer took over 3,000 words while stopped");
            end
        end
        fill_words = words_taken - enable_words;
        $display("note: the stopped modulator took %0d words", fill_words);
        @(posedge tick_core);
        stream_percent = 90;
        write_okay(REG_CONTROL, 32'd1);
        wait_core(120000);
        read_okay(REG_DUMMIES, data);
        if (data !== 32'd0) begin
            fail($sformatf("%0d dummy frames with the mapper offering a word in 90%% of cycles at step F0000000", data));
        end
        read_okay(REG_UNDERRUNS, data);
        if (data !== 32'd0) begin
            fail($sformatf("%0d underruns with the mapper offering a word in 90%% of cycles", data));
        end
        read_okay(REG_FRAMES, data);
        pass($sformatf("every offered word taken in %0d windows while the buffer had room; %0d data frames and no dummy frame in 120,000 cycles at 90%% offered",
                       windows_judged, data));
    endtask

    // commit_stop
    task automatic commit_stop_test();
        logic [31:0] status;
        logic [31:0] data;
        logic [1:0] resp;
        write_okay(REG_SF_BLOCKS, 32'd8);
        write_okay(REG_CONTROL, 32'd1);
        monitor_clear();
        wait (marks.size() == 1);
        wait_core(200);
        write_okay(REG_SF_FORMAT, 32'd5);
        write_okay(REG_CONTROL, 32'd3);
        read_okay(REG_STATUS, status);
        if ((status & STATUS_COMMIT_PENDING) == 0) begin
            fail($sformatf("STATUS %h: COMMIT_PENDING is not 1 after the commit", status));
        end
        write_okay(REG_CONTROL, 32'd0);
        read_okay(REG_STATUS, status);
        if ((status & (STATUS_COMMIT_PENDING | STATUS_STOPPING)) != (STATUS_COMMIT_PENDING | STATUS_STOPPING)) begin
            fail($sformatf("STATUS %h after ENABLE=0: COMMIT_PENDING and STOPPING are not both 1, so the case is not the one tested",
                           status));
        end
        wait_stopped(40000);
        if (marks.size() != 1) begin
            fail($sformatf("%0d marked pairs, so a superframe start could have taken the commit", marks.size()));
        end
        read_okay(REG_STATUS, status);
        if ((status & STATUS_COMMIT_PENDING) != 0) begin
            fail($sformatf("STATUS %h: COMMIT_PENDING still 1 after the stop", status));
        end
        read_okay(REG_CONTROL, data);
        if (data[1] !== 1'b0) begin
            fail($sformatf("CONTROL %h: COMMIT still reads 1 after the stop", data));
        end
        axi_write(REG_SF_FORMAT, 32'd9, resp);
        if (resp !== RESP_OKAY) begin
            fail($sformatf("a configuration write after the stop answered %b, so the commit was not cleared", resp));
        end
        read_okay(REG_SF_FORMAT, data);
        if (data[3:0] !== 4'd9) begin
            fail($sformatf("SF_FORMAT reads %h after the write of 9", data));
        end
        pass("COMMIT_PENDING 0 after the stop, a configuration write answers OKAY");
    endtask

    // commit_start. Every trial starts afresh at step 2^31 (one symbol a pair, so marked pairs are as
    // far apart as superframes are long) with one-block superframes, and commits SF_BLOCKS = 2 with or
    // without INVERT = 1 at a chosen clk_axi cycle near the start of superframe 1.
    localparam int TRIAL_PAIRS = 4 * BLOCK_SYMBOLS + 64;
    logic [11:0] reference_q0 [0:1][0:MAX_LOG-1];
    logic [11:0] reference_q1 [0:1][0:MAX_LOG-1];
    longint probe_start_cycle;
    bit     probe_on;
    int     probe_starts;
    longint trial_enable_cycle;

    initial begin
        probe_on = 1'b0;
    end

    // The sequencer's superframe start, which the ports do not show
    always @(negedge tick_core) begin
        if (probe_on) begin
            if (dut.u_assembler.sf_start === 1'b1) begin
                probe_starts++;
                if (probe_starts == 2) begin
                    probe_start_cycle = cycle;
                end
            end
        end
    end

    // Marked pairs of superframes of `blocks` blocks are 1,476 x blocks x 2^31 / step pairs apart, within 2
    logic [31:0] trial_step;

    function automatic bit spacing_is(input int pairs, input int blocks);
        longint expected;
        expected = (longint'(BLOCK_SYMBOLS * blocks) << 31) / trial_step;
        return pairs >= expected - 2 && pairs <= expected + 2;
    endfunction

    // Lane 1's base at pair k, from the NCO's definition with acc = 0 at enable
    function automatic longint lane1_base(input longint k);
        return ((k + 1) * 2 * longint'(trial_step)) >> 32;
    endfunction

    // Runs one trial and returns the superframe (1 or 2) at which SF_BLOCKS changed
    task automatic commit_trial(input longint commit_offset, input bit invert, output int blocks_at,
                                output longint ready_cycle, output longint ready_pair);
        longint enable_cycle;
        longint present;
        reset_core();
        write_okay(REG_SF_BLOCKS, 32'd1);
        write_okay(REG_SPECTRUM, 32'd0);
        write_okay(REG_STEP, trial_step);
        monitor_clear();
        probe_starts = 0;
        probe_start_cycle = -1;
        probe_on = 1'b1;
        write_okay(REG_CONTROL, 32'd1);
        enable_cycle = write_ready_cycle;
        trial_enable_cycle = enable_cycle;
        write_okay(REG_SF_BLOCKS, 32'd2);
        write_okay(REG_SPECTRUM, 32'(invert));

        // A write started at a clk_axi drive point has its ready cycle six clk_core cycles later
        present = enable_cycle + commit_offset - 6;
        if (cycle > present) begin
            fail($sformatf("commit offset %0d is too early to present", commit_offset));
        end
        while (cycle < present) begin
            @(posedge tick_axi);
        end
        write_okay(REG_CONTROL, 32'd3);
        ready_cycle = write_ready_cycle - enable_cycle;
        ready_pair = pair_count - (cycle - write_ready_cycle);
        wait (pair_count >= TRIAL_PAIRS);
        probe_on = 1'b0;
        if (marks.size() == 3 && spacing_is(marks[1] - marks[0], 1) && spacing_is(marks[2] - marks[1], 2)) begin
            blocks_at = 1;
        end else if (marks.size() == 4 && spacing_is(marks[1] - marks[0], 1) && spacing_is(marks[2] - marks[1], 1)
                     && spacing_is(marks[3] - marks[2], 2)) begin
            blocks_at = 2;
        end else begin
            blocks_at = 0;
        end
    endtask

    function automatic string marks_text();
        string text;
        text = "";
        foreach (marks[n]) begin
            text = {text, $sformatf(" %0d", marks[n])};
        end
        return text;
    endfunction

    // The superframe at which INVERT changed: the first pair whose Q differs from the reference run of
    // the same SF_BLOCKS outcome must lie in the TAPS + 2 pairs ahead of that superframe's marked pair
    function automatic int invert_superframe(input int blocks_at);
        int first;
        first = -1;
        for (int k = 0; k < TRIAL_PAIRS && k < MAX_LOG; k++) begin
            if (log_q0[k] !== reference_q0[blocks_at - 1][k] || log_q1[k] !== reference_q1[blocks_at - 1][k]) begin
                first = k;
                break;
            end
        end
        if (first < 0) begin
            return -1;
        end
        for (int s = 1; s < marks.size(); s++) begin
            if (first <= marks[s] && first >= marks[s] - taps - 2) begin
                return s;
            end
        end
        return -2 - first;
    endfunction

    // One sweep at the given step. The commit is accepted at the end of its ready cycle, when the NCO
    // is 8 cycles past the pair at the port in the ready cycle's first clk_core cycle.
    task automatic commit_sweep(input logic [31:0] step, output int trials, output int start_first,
                                output int start_second);
        int blocks_at;
        int invert_at;
        longint ready_cycle;
        longint ready_pair;
        longint start_offset;
        longint reference_start;
        longint base;
        int outcomes [$];
        longint offsets [$];
        int changes;
        trial_step = step;
        start_first = 0;
        start_second = 0;

        // References without INVERT: an early commit (superframe 1) and a late one (superframe 2)
        commit_trial(700, 1'b0, blocks_at, ready_cycle, ready_pair);
        if (blocks_at != 1) begin
            fail($sformatf("step %h, early reference commit: marks%s, expected SF_BLOCKS 2 from superframe 1", step, marks_text()));
        end
        reference_start = probe_start_cycle - trial_enable_cycle;
        for (int k = 0; k < MAX_LOG; k++) begin
            reference_q0[0][k] = log_q0[k];
            reference_q1[0][k] = log_q1[k];
        end
        commit_trial(2 * BLOCK_SYMBOLS - 200, 1'b0, blocks_at, ready_cycle, ready_pair);
        if (blocks_at != 2) begin
            fail($sformatf("step %h, late reference commit: marks%s, expected SF_BLOCKS 2 from superframe 2", step, marks_text()));
        end
        for (int k = 0; k < MAX_LOG; k++) begin
            reference_q0[1][k] = log_q0[k];
            reference_q1[1][k] = log_q1[k];
        end
        $display("note: step %h, superframe 1 starts inside the block %0d cycles after the enable", step, reference_start);

        // One trial per clk_axi cycle
        for (longint offset = reference_start - 100; offset <= reference_start + 24; offset += 2) begin
            commit_trial(offset, 1'b1, blocks_at, ready_cycle, ready_pair);
            if (blocks_at == 0) begin
                fail($sformatf("step %h, commit at cycle %0d: marks%s fit neither superframe", step, ready_cycle, marks_text()));
            end
            invert_at = invert_superframe(blocks_at);
            start_offset = probe_start_cycle - trial_enable_cycle - ready_cycle;
            base = lane1_base(ready_pair + 8);
            $display("trial step %h ready cycle %0d (pair %0d at the port, lane 1 base %0d at the handshake), start %0d, SF_BLOCKS from superframe %0d, INVERT from %0d",
                     step, ready_cycle, ready_pair, base, start_offset, blocks_at, invert_at);
            if (invert_at != blocks_at) begin
                fail($sformatf("step %h, commit at cycle %0d: SF_BLOCKS changed at superframe %0d and INVERT at %0d",
                               step, ready_cycle, blocks_at, invert_at));
            end
            if (base <= BLOCK_SYMBOLS - 64 && blocks_at != 1) begin
                fail($sformatf("step %h, commit at cycle %0d with lane 1's base %0d symbols before superframe 1 took effect at superframe 2",
                               step, ready_cycle, BLOCK_SYMBOLS - base));
            end
            if (start_offset == 0 || start_offset == 1) begin
                if (start_offset == 0) begin
                    start_first++;
                end else begin
                    start_second++;
                end
                if (blocks_at != 2) begin
                    fail($sformatf("step %h, commit in the cycle of the superframe start (its clk_core cycle %0d) took effect at that superframe",
                                   step, start_offset + 1));
                end
            end
            outcomes.push_back(blocks_at);
            offsets.push_back(ready_cycle);
        end
        changes = 0;
        for (int n = 1; n < outcomes.size(); n++) begin
            if (outcomes[n] != outcomes[n - 1]) begin
                changes++;
                if (outcomes[n] < outcomes[n - 1]) begin
                    fail($sformatf("step %h, a later commit (cycle %0d) took effect earlier than the one before it", step, offsets[n]));
                end
            end
        end
        if (changes != 1 || outcomes[0] != 1) begin
            fail($sformatf("step %h, the outcome changed %0d times over the sweep, expected once from superframe 1 to 2", step, changes));
        end
        trials = outcomes.size();
    endtask

    // Two steps, so that the start meets both clk_core cycles of a ready cycle
    task automatic commit_start_test();
        int trials [2];
        int start_first [2];
        int start_second [2];
        logic [31:0] steps [2];
        steps[0] = 32'h80000000;
        steps[1] = 32'h80200000;
        coef_load_table(0);
        for (int n = 0; n < 2; n++) begin
            commit_sweep(steps[n], trials[n], start_first[n], start_second[n]);
        end
        if (start_first[0] + start_first[1] == 0 || start_second[0] + start_second[1] == 0) begin
            fail($sformatf("the start met the first clk_core cycle of a ready cycle in %0d trials and the second in %0d, expected both",
                           start_first[0] + start_first[1], start_second[0] + start_second[1]));
        end
        pass($sformatf("%0d trials at two steps, each sweep changes once from superframe 1 to 2, INVERT with SF_BLOCKS in every trial, the start in the ready cycle's first clk_core cycle %0d times and in its second %0d times, each taking effect a superframe later",
                       trials[0] + trials[1], start_first[0] + start_first[1], start_second[0] + start_second[1]));
    endtask

    // stream_conservation. Every trial stores the first head_words words of a data frame (its
    // descriptor included) while stopped, enables, and sends the rest of that frame and two 5-slot
    // frames from release_offset cycles after the enable, one word a cycle.
    localparam int NEXT_SLOTS  = 5;
    localparam int NEXT_FRAMES = 2;
    localparam int SWEEP_SPAN  = 64;

    bit         buffer_probe_on;
    longint     buffer_reads;
    int         buffer_abandons;
    longint     abandon_cycle;
    int         abandon_arrivals;
    logic [3:0] abandon_tag;

    initial begin
        buffer_probe_on = 1'b0;
    end

    // The frame buffer's reads and abandons, which the ports do not show. An abandon moves the read
    // pointer past the stored words of the frame that ran dry without read requests, and the RTL adds
    // those words to DROPPED. A word offered in the abandon cycle is not taken by the buffer and must
    // wait in the stream input's skid register.
    always @(negedge tick_core) begin
        if (buffer_probe_on) begin
            if (dut.u_frame_buffer.read_request === 1'b1) begin
                buffer_reads++;
            end
            if (dut.u_frame_buffer.abandon === 1'b1) begin
                buffer_abandons++;
                abandon_cycle = cycle;
                if (dut.u_frame_buffer.word_valid === 1'b1) begin
                    abandon_arrivals++;
                    abandon_tag = dut.u_frame_buffer.word_tag;
                end
            end
        end
    end

    task automatic conservation_trial(input int dry_slots, input int head_words, input longint release_offset,
                                      output longint abandon_offset, output bit underrun, output bit arrival,
                                      output bit descriptor_arrival);
        string label;
        longint first_taken;
        longint enable_cycle;
        longint taken;
        longint stored;
        longint lost;
        logic [31:0] frames;
        logic [31:0] dropped;
        logic [31:0] underruns;
        int tail_words;
        int polls;
        label = $sformatf("%0d slots, head %0d, release %0d", dry_slots, head_words, release_offset);
        tail_words = 30 * dry_slots + 1 - head_words;
        abandon_offset = -1;
        underrun = 1'b0;
        arrival = 1'b0;
        descriptor_arrival = 1'b0;
        reset_core();
        write_okay(REG_STEP, 32'hF0000000);
        write_okay(REG_SF_BLOCKS, 32'd2);

        // Head stored while stopped
        buffer_reads = 0;
        buffer_abandons = 0;
        abandon_arrivals = 0;
        abandon_cycle = -1;
        buffer_probe_on = 1'b1;
        first_taken = words_taken;
        queued_sent = 0;
        hold_from = head_words;
        release_cycle = 64'h7FFFFFFFFFFFFFFF;
        queue_frame(dry_slots);
        repeat (NEXT_FRAMES) queue_frame(NEXT_SLOTS);
        wait (words_taken - first_taken >= head_words);
        wait_core(16);

        // Tail and the next frames after the enable
        write_okay(REG_CONTROL, 32'd1);
        enable_cycle = write_ready_cycle;
        release_cycle = enable_cycle + release_offset;
        if (cycle >= release_cycle) begin
            fail($sformatf("%s: the release is too early to arrange", label));
        end
        wait (queued_words.size() == 0);
        wait (s_axis_tvalid === 1'b0);

        // Drain once every frame has started
        polls = 0;
        do begin
            wait_core(200);
            read_okay(REG_FRAMES, frames);
            polls++;
        end while (frames < 1 + NEXT_FRAMES && polls < 100);
        write_okay(REG_CONTROL, 32'd0);
        wait_stopped(4000);
        wait_core(16);
        buffer_probe_on = 1'b0;

        read_okay(REG_FRAMES, frames);
        read_okay(REG_DROPPED, dropped);
        read_okay(REG_UNDERRUNS, underruns);
        taken = words_taken - first_taken;
        stored = dut.u_frame_buffer.occupancy;
        lost = taken - buffer_reads - dropped - stored;
        if (abandon_cycle >= 0) begin
            abandon_offset = abandon_cycle - enable_cycle;
        end
        underrun = (underruns != 0);
        arrival = (abandon_arrivals != 0);
        descriptor_arrival = arrival && abandon_tag == 4'h8;
        $display("trial %s: UNDERRUNS %0d, abandon at %0d%s, taken %0d, read %0d, DROPPED %0d, stored %0d, FRAMES %0d",
                 label, underruns, abandon_offset,
                 descriptor_arrival ? " with a descriptor arriving" : (arrival ? " with a data word arriving" : ""),
                 taken, buffer_reads, dropped, stored, frames);

        // Conservation, then the counters
        if (lost > 0) begin
            miss($sformatf("%s: %0d word%s taken at the port neither read nor dropped (taken %0d, read %0d, DROPPED %0d, stored %0d)",
                           label, lost, lost == 1 ? "" : "s", taken, buffer_reads, dropped, stored));
            return;
        end
        if (lost < 0) begin
            miss($sformatf("%s: %0d more words read or dropped than taken at the port (taken %0d, read %0d, DROPPED %0d, stored %0d)",
                           label, -lost, taken, buffer_reads, dropped, stored));
            return;
        end
        if (stored != 0) begin
            miss($sformatf("%s: %0d words still stored after the stop", label, stored));
            return;
        end
        if (underruns > 1 || underruns != buffer_abandons) begin
            miss($sformatf("%s: UNDERRUNS reads %0d with %0d abandons, expected one frame at most to run dry",
                           label, underruns, buffer_abandons));
            return;
        end
        if (underruns == 0 && dropped != 0) begin
            miss($sformatf("%s: DROPPED reads %0d without an underrun", label, dropped));
            return;
        end
        if (underruns != 0 && (dropped == 0 || dropped > tail_words)) begin
            miss($sformatf("%s: DROPPED reads %0d after the underrun, expected 1 to the %0d words sent after the pause",
                           label, dropped, tail_words));
            return;
        end
        if (frames != 1 + NEXT_FRAMES) begin
            miss($sformatf("%s: FRAMES reads %0d, expected %0d, so a frame after the underrun was not started",
                           label, frames, 1 + NEXT_FRAMES));
            return;
        end
    endtask

    // One sweep of the release over the cycle at which the frame runs dry with its tail withheld
    task automatic conservation_sweep(input int dry_slots, input int head_words, output int trials,
                                      output int underrun_trials, output int arrival_trials, output int descriptor_trials);
        longint dry_offset;
        longint abandon_offset;
        bit underrun;
        bit arrival;
        bit descriptor_arrival;
        conservation_trial(dry_slots, head_words, 6000, dry_offset, underrun, arrival, descriptor_arrival);
        if (!underrun) begin
            fail($sformatf("%0d slots, head %0d: no underrun with the tail withheld for 6,000 cycles", dry_slots, head_words));
        end
        trials = 1;
        underrun_trials = 1;
        arrival_trials = arrival;
        descriptor_trials = descriptor_arrival;
        for (longint offset = dry_offset - SWEEP_SPAN; offset <= dry_offset + SWEEP_SPAN; offset++) begin
            conservation_trial(dry_slots, head_words, offset, abandon_offset, underrun, arrival, descriptor_arrival);
            trials++;
            underrun_trials += underrun;
            arrival_trials += arrival;
            descriptor_trials += descriptor_arrival;
        end
        $display("note: %0d slots, head %0d: the frame runs dry %0d cycles after the enable with its tail withheld; %0d trials, %0d with an underrun, %0d with a word arriving in the abandon cycle (%0d of them a descriptor)",
                 dry_slots, head_words, dry_offset, trials, underrun_trials, arrival_trials, descriptor_trials);
        if (arrival_trials == 0) begin
            miss($sformatf("%0d slots, head %0d: no trial had a word arriving in the abandon cycle", dry_slots, head_words));
        end
    endtask

    // Two sweeps: a long tail, so that the abandon meets data words of the dry frame, and a tail of one
    // word, so that it also meets the next frame's descriptor
    task automatic stream_conservation_test();
        int slots [2];
        int heads [2];
        int trials [2];
        int underrun_trials [2];
        int arrival_trials [2];
        int descriptor_trials [2];
        watchdog_cycles = cycle + 10000000;
        slots[0] = 60;
        heads[0] = 700;
        slots[1] = 30;
        heads[1] = 900;
        for (int n = 0; n < 2; n++) begin
            conservation_sweep(slots[n], heads[n], trials[n], underrun_trials[n], arrival_trials[n], descriptor_trials[n]);
        end
        pass_or_misses($sformatf("every word taken was read, dropped or stored in %0d + %0d trials, with an underrun in %0d + %0d and a word arriving in the abandon cycle in %0d + %0d (a descriptor in %0d of them)",
                                 trials[0], trials[1], underrun_trials[0], underrun_trials[1], arrival_trials[0],
                                 arrival_trials[1], descriptor_trials[0] + descriptor_trials[1]));
    endtask

    // Test selection
    initial begin
        logic [31:0] data;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "none";
        end
        reset_both();
        read_okay(REG_ID, data);
        taps = data[7:0];
        stage_words = (12 * taps + 31) / 32;
        if (data[31:16] !== 16'hBA15 || taps < 8 || taps > 18) begin
            fail($sformatf("ID reads %h", data));
        end
        case (test_name)
            "withdrawn_write": begin
                withdrawn_enable(1'b0);
                write_okay(REG_SF_BLOCKS, 32'd1);
                withdrawn_enable(1'b1);
                withdrawn_disable(1'b0);
                withdrawn_disable(1'b1);
                withdrawn_load(1'b0);
                withdrawn_load(1'b1);
                pass_or_misses("no response and no effect in six trials");
            end
            "withdrawn_read": begin
                withdrawn_read_trial(1'b0);
                withdrawn_read_trial(1'b1);
                pass_or_misses("no response in two trials");
            end
            "stream_rate": stream_rate_test();
            "commit_stop": commit_stop_test();
            "commit_start": commit_start_test();
            "stream_conservation": stream_conservation_test();
            default: fail("unknown test");
        endcase
    end

endmodule
