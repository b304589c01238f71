--- a/rtl/axil_regs.v
+++ b/rtl/axil_regs.v
@@ -34,6 +34,7 @@
     output wire                commit_pending,
     input  wire                commit_ack,
     input  wire                core_running,
+    input  wire                sf_toggle,
     output wire [31:0]         shadow_step,
     output wire [8:0]          shadow_blocks,
     output wire [3:0]          shadow_format,
@@ -404,9 +405,9 @@
     always @(*) begin
         read_mapped = 1'b1;
         case (read_index)
-            ID: read_value = {16'hBA15, 8'h02, TAPS_CODE};
+            ID: read_value = {16'hBA15, 8'h03, TAPS_CODE};
             CONTROL: read_value = {30'd0, pending_q, enable_q};
-            STATUS: read_value = {28'd0, stopping, core_rst, pending_q, running};
+            STATUS: read_value = {27'd0, sf_toggle, stopping, core_rst, pending_q, running};
             STEP: read_value = step_q;
             SF_BLOCKS: read_value = {23'd0, blocks_q};
             SF_FORMAT: read_value = {28'd0, format_q};
--- a/rtl/balsas_mod.v
+++ b/rtl/balsas_mod.v
@@ -260,6 +260,7 @@
     wire [12*TAPS-1:0]  coef_rdata0;
     wire [12*TAPS-1:0]  coef_rdata1;
     wire                coef_rvalid;
+    wire                sf_toggle;
 
     sample_engine #(
         .TAPS (TAPS)
@@ -289,7 +290,8 @@
         .sample_i1       (sample_i1),
         .sample_q1       (sample_q1),
         .sample_valid    (sample_valid),
-        .sample_sf_start (sample_sf_start)
+        .sample_sf_start (sample_sf_start),
+        .sf_toggle       (sf_toggle)
     );
 
     // Register port
@@ -323,6 +325,7 @@
         .commit_pending       (commit_pending),
         .commit_ack           (commit_ack),
         .core_running         (core_running),
+        .sf_toggle            (sf_toggle),
         .shadow_step          (shadow_step),
         .shadow_blocks        (shadow_blocks),
         .shadow_format        (shadow_format),
--- a/rtl/sample_engine.v
+++ b/rtl/sample_engine.v
@@ -39,7 +39,8 @@
     output wire [11:0]        sample_i1,
     output wire [11:0]        sample_q1,
     output wire               sample_valid,
-    output wire               sample_sf_start
+    output wire               sample_sf_start,
+    output wire               sf_toggle
 );
 
     // Symbols the queues must hold, beyond what the NCO has used, before the first pair
@@ -475,4 +476,18 @@
     assign sample_valid = sample_valid_q;
     assign sample_sf_start = sample_sf_start_q;
 
+    // Superframe toggle, read in STATUS: inverted in every cycle in which the port shows a marked pair.
+    // It stands beside the port register and shares its reset, so that the core reset clears it.
+    reg sf_toggle_q;
+
+    always @(posedge clk) begin
+        if (rst) begin
+            sf_toggle_q <= 1'b0;
+        end else if (sample_sf_start_q) begin
+            sf_toggle_q <= ~sf_toggle_q;
+        end
+    end
+
+    assign sf_toggle = sf_toggle_q;
+
 endmodule
