--- a/tests/tb/balsas_mod_tb.sv
+++ b/tests/tb/balsas_mod_tb.sv
@@ -30,7 +30,9 @@
     localparam logic [7:0] OP_COEF_TRIAL    = 8'h0D;
     localparam logic [7:0] OP_RW_SAME       = 8'h0E;
     localparam logic [7:0] OP_END           = 8'h0F;
+    localparam logic [7:0] OP_READ_STATUS_AT = 8'h10;
 
+    localparam logic [11:0] REG_STATUS        = 12'h008;
     localparam logic [11:0] REG_COEF_ROW      = 12'h040;
     localparam logic [11:0] REG_COEF_CMD      = 12'h044;
     localparam logic [11:0] REG_COEF_STAGE    = 12'h080;
@@ -39,6 +41,8 @@
     localparam logic [1:0] RESP_OKAY   = 2'b00;
     localparam logic [1:0] RESP_SLVERR = 2'b10;
 
+    localparam logic [31:0] STATUS_SF_TOGGLE = 32'h10;
+
     // Ports
     logic        clk_core;
     logic        clk_axi;
@@ -699,7 +703,14 @@
         end
     endtask
 
-    // A read presented from the next drive point
+    // A read presented from the next drive point; axi_read_lead keeps how many clk_axi cycles the
+    // port took to raise arready
+    int axi_read_lead;
+
+    initial begin
+        axi_read_lead = 0;
+    end
+
     task automatic axi_read(input logic [11:0] addr, output logic [1:0] resp, output logic [31:0] data);
         int wait_cycles;
         longint started;
@@ -719,6 +730,7 @@
                 fail($sformatf("read of %h not taken", addr));
             end
         end
+        axi_read_lead = wait_cycles;
         @(posedge tick_axi);
         s_axil_arvalid <= 1'b0;
         axi_response(1'b0, addr, resp, data, lost);
@@ -758,6 +770,79 @@
         end
     endtask
 
+    // A STATUS read aimed so that its sampling cycle starts `offset` cycles after the port shows pair
+    // `pair` of the run. The register port takes a read some clk_axi cycles after it is presented, so the
+    // read is presented as early as the last plain read needed. The case gives SF_TOGGLE for every
+    // start within 16 cycles of the aim, and the bench checks the one it sees.
+    int reads_at_pairs;
+    int reads_on_aim;
+
+    initial begin
+        reads_at_pairs = 0;
+        reads_on_aim = 0;
+    end
+
+    task automatic read_status_at(input int offset, input longint pair, input logic [31:0] expected_rest,
+                                  input logic [31:0] toggles);
+        longint pair_cycle;
+        longint present;
+        longint sampled;
+        longint deadline;
+        int wait_cycles;
+        logic [31:0] expected;
+        logic [1:0] resp;
+        logic [31:0] data;
+        bit lost;
+        deadline = cycle + 4 * (pair + offset) + 100000;
+        while (run_state != RUN_ACTIVE || run_count < pair + offset - 16) begin
+            @(posedge tick_core);
+            if (cycle > deadline || run_state == RUN_DONE) begin
+                fail($sformatf("waiting for pair %0d to read STATUS", pair + offset - 16));
+            end
+        end
+        pair_cycle = run_last_cycle + (pair - (run_count - 1));
+        present = pair_cycle + offset - 2 * axi_read_lead;
+        if (present < cycle + 2) begin
+            fail($sformatf("STATUS read at pair %0d, offset %0d, planned too late", pair, offset));
+        end
+        do begin
+            @(posedge tick_axi);
+        end while (cycle < present - 1);
+        s_axil_araddr <= REG_STATUS;
+        s_axil_arvalid <= 1'b1;
+        wait_cycles = 0;
+        forever begin
+            @(negedge tick_axi);
+            if (s_axil_arready === 1'b1) begin
+                break;
+            end
+            wait_cycles++;
+            if (wait_cycles > 256) begin
+                fail("STATUS read at a pair not taken");
+            end
+        end
+        sampled = cycle - 1 - pair_cycle;
+        @(posedge tick_axi);
+        s_axil_arvalid <= 1'b0;
+        axi_response(1'b0, REG_STATUS, resp, data, lost);
+        if (lost) begin
+            fail("STATUS read at a pair ended by a register-port reset");
+        end
+        if (sampled < offset - 16 || sampled > offset + 15) begin
+            fail($sformatf("STATUS read sampled from %0d cycles after pair %0d, aimed at %0d", sampled, pair, offset));
+        end
+        expected = expected_rest | (toggles[sampled - offset + 16] ? STATUS_SF_TOGGLE : 32'd0);
+        if (resp !== RESP_OKAY || data !== expected) begin
+            fail($sformatf("STATUS read sampled from %0d cycles after pair %0d: %b %h, expected %b %h", sampled,
+                           pair, resp, data, RESP_OKAY, expected));
+        end
+        reads_at_pairs++;
+        if (sampled == offset || sampled == offset - 1) begin
+            reads_on_aim++;
+        end
+        $display("note: STATUS read sampled from %0d cycles after pair %0d, aimed at %0d", sampled, pair, offset);
+    endtask
+
     // Coefficient rows
     task automatic load_row(input int table_index, input int row);
         write_expect(REG_COEF_ROW, row, 4'hF, RESP_OKAY);
@@ -990,6 +1075,9 @@
             OP_READ: begin
                 read_expect(field_a[11:0], field_b, field_c, field_a[17:16]);
             end
+            OP_READ_STATUS_AT: begin
+                read_status_at(int'(signed'(field_a)), longint'(field_b), field_c, field_d);
+            end
             OP_WAIT_PAIRS: begin
                 deadline = cycle + 4 * longint'(field_b) + 100000;
                 while (!(run_state == RUN_ACTIVE || run_state == RUN_DONE) || run_count < longint'(field_b)) begin
@@ -1162,6 +1250,9 @@
         end
         $display("note: longest register access %0d core cycles, %0d stream words, %0d runs", axi_longest,
                  stream_accepted, sessions_done);
+        if (reads_at_pairs > 0) begin
+            $display("note: %0d of %0d STATUS reads at a pair sampled where aimed", reads_on_aim, reads_at_pairs);
+        end
         $display("BENCH PASS");
         finished = 1'b1;
         $finish;
--- a/tests/tb/README.rst
+++ b/tests/tb/README.rst
@@ -46,14 +46,24 @@
 response valid of the register port (register-port reset) is low. After the core reset pin rises, a
 stream word presented through the reset must be taken within six cycles.
 
+A ``STATUS`` read can also be placed against a marked pair. The case names the pair and the offset,
+in ``clk_core`` cycles from the pair's cycle at the port, at which the read's sampling cycle (the
+``clk_axi`` cycle in which ``s_axil_arready`` is 1) should start. The bench knows the pair's cycle
+from the pairs it has seen, and presents the read early by as many ``clk_axi`` cycles as the last
+plain read waited for ``s_axil_arready``. It then measures where the sampling cycle started and
+takes the expected ``SF_TOGGLE`` for that start from the case, which gives it for every start within
+16 cycles of the aim. Since ``clk_axi`` has an edge in every second ``clk_core`` cycle, a read aimed
+at offset d starts at d or d - 1, and the pair's parity decides which. Each such read prints a note
+with the offset seen, and the run ends with a count of the reads that landed where aimed.
+
 The watchdog limit for each case is written by the generator. A run prints ``BENCH PASS`` last, or
 ``BENCH FAIL`` with the pair index, the register or the reason.
 
 Runs
 ----
 
-The whole set takes 7 to 10 s in Verilator, depending on the machine's load, and about 6 s in the
-team's simulator.
+The whole set took 9.6 s and 12.4 s in Verilator in two runs of sign-off's bench check, depending
+on the machine's load, and ``spectrum_sustained`` about 5 s of that.
 
 .. list-table::
    :header-rows: 1
@@ -76,7 +86,13 @@
      - Step 2^31 + 2^20 from the second superframe, after a first step chosen by the generator so
        that lane 0 skips tap TAPS/2 exactly at a later superframe's marked pair. A second step
        change to 0.6 of 2^32 (both take effect at pair m + 8). Writes below the step floor, of 0 to
-       ``SF_BLOCKS`` and the scrambler registers, and with partial strobes.
+       ``SF_BLOCKS`` and the scrambler registers, and with partial strobes. ``SF_TOGGLE`` over 12
+       one-block superframes (release 1.4): a ``STATUS`` read 400 pairs before each of 9 marked pairs,
+       then one aimed at the pair itself, from 2 cycles before to 2 after, for pairs of both parities.
+       Together they start the sampling cycle 3 and 2 cycles before the marked pair (counted by the
+       next read), 1 before (the pair in the second half, not counted), at the pair (first half,
+       counted) and 1 and 2 cycles after. At TAPS 18 one of them is at the pair at which lane 0 skips
+       tap TAPS/2.
    * - ``+test=underrun``
      - A 60-slot frame that runs dry after 1,000 words. Its late tail is dropped and counted, then
        two more frames follow. ``UNDERRUNS`` before and after, ``DROPPED``. Step 0.95 of 2^32.
@@ -89,20 +105,26 @@
    * - ``+test=restart``
      - A stop taken after a data frame that spans the superframe end, then a restart that sends the
        frames left in the buffer. ``COMMIT`` while stopped, and ``ENABLE`` with ``COMMIT`` in one
-       write.
+       write. A first run of dummy frames over three superframes leaves ``SF_TOGGLE`` at 1. It stays 1
+       while stopping and stopped, and the restart does not clear it, so the first read after the
+       restart's marked pair gives 0.
    * - ``+test=core_reset``
      - The core reset alone in mid-traffic, with the mapper in mid-frame. During the reset the bench
        checks ``STATUS.CORE_RESET``, SLVERR on the core's registers and on ``CONTROL`` and
        ``COEF_CMD``, shadows kept, ``s_axis_tready`` low while the tail is presented. After the reset
        it checks an access in the first cycle after the reset ends, that the tail is dropped and a
        whole frame after it kept, and that the next run uses the shadows. It then applies a core
-       reset after a stop, once the lanes' clock gate has closed.
+       reset after a stop, once the lanes' clock gate has closed, and a third one in mid-traffic with
+       a ``STATUS`` read in the first cycle after it. ``SF_TOGGLE`` reads 1 before each of the three
+       resets, 0 while ``CORE_RESET`` is 1, and 0 after.
    * - ``+test=axi_reset``
      - The register-port reset alone in mid-traffic with a commit pending: the sample stream is
        unchanged, the commit is cleared, shadows read the active values, and ``COEF_*`` reads 0. A
        read is presented through the reset and taken in its first cycles. A partial update and
-       commit then change only what was written. Finally both resets together at the minimum
-       length in mid-traffic, then every reset value.
+       commit then change only what was written. ``SF_TOGGLE`` reads 1 through that reset. A second
+       register-port reset holds a marked pair about 20 cycles in, and the ``STATUS`` read presented
+       through it counts that pair. Finally both resets together at the minimum length in
+       mid-traffic, with ``SF_TOGGLE`` at 1 before them, then every reset value.
    * - ``+test=coef_resets``
      - A core reset and a register-port reset at every offset from 8 cycles before to 27 cycles
        after a ``LOAD`` command is presented. Both SRAMs must hold the same row, old or new in full.
@@ -116,7 +138,7 @@
        the window for the power activity.
    * - ``+test=spectrum``
      - Spectral inversion (release 1.2). ``SPECTRUM`` at reset and read back, bits 31:1 reading 0,
-       byte strobes, address bits 1 and 0, ``ID`` version 2, and 0x02C still DECERR. A run of
+       byte strobes, address bits 1 and 0, ``ID``, and 0x02C still DECERR. A run of
        one-block superframes with ``INVERT`` set at enable, cleared by a commit at superframe 2 and
        set again at superframe 4, so that windows span a boundary in both directions. A write of
        ``SPECTRUM`` without a commit changes nothing, and one during each pending commit gets SLVERR.
@@ -128,8 +150,10 @@
        the first cycle after the reset, and a later commit clears it.
    * - ``+test=spectrum_sustained``
      - The sustained workload with ``INVERT`` at 1 from the enable, with other fields, scrambler
-       states and payloads. It prints the same figures as ``+test=workload``, which alone gives the
-       power activity.
+       states and payloads, then a second 415-block superframe of dummy frames before the stop.
+       ``STATUS`` is read in each superframe and once aimed at the second marked pair, so
+       ``SF_TOGGLE`` goes from 1 to 0 at 415 blocks. It prints the same figures as ``+test=workload``,
+       which alone gives the power activity.
 
 Cases and TAPS
 --------------
@@ -145,6 +169,19 @@
 also read every reset value, and ``coef`` probed 0x028 for DECERR. Their pair, CRC, marker and
 stream files are unchanged. ``make eco-cases`` shows this file by file on the patched copy.
 
+The model of release 1.4 adds ``SF_TOGGLE`` and ``ID`` version 3, and every ``STATUS`` expectation of
+the generator comes from it. A plain read counts a marked pair only when the model's bounds on the
+read's sampling cycle place the pair surely before it or surely after it, and refuses the case
+otherwise. The cases that read ``ID`` or read ``STATUS`` after a marked pair (``axi_reset``,
+``coef``, ``core_reset``, ``frames``, ``marker``, ``restart``, ``spectrum``,
+``spectrum_sustained`` and ``workload``) are written again by make in the patched copy. Their
+command files change, and so do the pairs of ``core_reset`` and ``restart`` and the CRCs and marks
+of ``spectrum_sustained``, whose runs the toggle's tests lengthen. Every other case file is release
+1.2's, byte for byte, and ``make toggle-cases`` shows this file by file. ``workload`` changes only
+in the value of its last ``STATUS`` read, so its activity and cycle count stay as they were.
+``make toggle-bench-bad`` runs this bench on the RTL of release 1.2, where every one of those runs
+must fail on a read of ``ID`` or ``STATUS`` and the other three must pass.
+
 Timing that the specification leaves open (frame choice within 64 cycles of a word's arrival, stop
 and commit within 64 symbols of lane 1's base) is never exercised. The model bounds when each
 command acts (a register access within 40 cycles, the assembler at most 128 symbols ahead of lane
@@ -160,6 +197,16 @@
   side slower than 0.8 words a cycle), a frame choice could be mispredicted. The bench prints the
   longest register access it saw.
 - The workload run localizes a sample error only to its block of 1,024 pairs.
+- A ``STATUS`` read at a marked pair is aimed with the ``s_axil_arready`` delay of the last plain
+  read. If the register port took reads after varying delays, such a read could land up to 16 cycles
+  off its aim and still pass against the case's table, without meeting the pair. The note at the end
+  of each run counts the reads that landed where aimed (9 of 9 in ``marker`` and 1 of 1 in
+  ``spectrum_sustained`` on the RTL of release 1.4).
+- Plain ``STATUS`` reads are kept clear of marked pairs by the model's bounds on a read's timing, so
+  a toggle that counted a pair a few cycles late would pass them. Only the reads aimed at a pair
+  judge the exact cycle, and those are in ``marker`` and ``spectrum_sustained``.
+- ``SF_TOGGLE`` at 415 blocks is seen over two superframes only, since each costs about 320,000
+  cycles of simulation.
 - The bench cannot see inside the block. Queue overflow and underflow rest on the RTL's own
   assertions, and clock gating, the window-to-output latency and scan are not observed.
   ``scan_en`` and ``scan_in`` are held at 0, and ``scan_out`` is not checked.
@@ -177,8 +224,8 @@
   partial-strobe writes whose raw data bits are zero, and reads of unused configuration bits after a
   refused write are avoided, because the specification does not settle them.
 - Two mutants of the sign-off draw survive every run (survivors 9 and 24 of runs 006, 010, 014 and
-  016, the last on the RTL with the bank clock gates, and survivors 9 and 25 on the RTL of release
-  1.2), and no test catches them. The first inverts bit 1 of the in-flight pair count in lane 1's
+  016, the last on the RTL with the bank clock gates, and survivors 9 and 25 on the RTL of releases
+  1.2 and 1.4), and no test catches them. The first inverts bit 1 of the in-flight pair count in lane 1's
   symbol queue (``in_flight_q``). The true count is 0, 1 or 2 and at most one pair is left in flight
   after the cycle's write, so the inverted bit only adds two pairs to the room check in every other
   cycle. The engine then takes pairs a little later and keeps at least 3 symbols ahead of the NCO,
