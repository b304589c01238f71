diff --git a/rtl/axil_regs.v b/rtl/axil_regs.v
index 812b666..756b704 100644
--- a/rtl/axil_regs.v
+++ b/rtl/axil_regs.v
@@ -40,12 +40,14 @@ module axil_regs #(
     output wire [7:0]          shadow_sosf_index,
     output wire [17:0]         shadow_scramble_ref,
     output wire [17:0]         shadow_scramble_data,
+    output wire                shadow_invert,
     input  wire [31:0]         active_step,
     input  wire [8:0]          active_blocks,
     input  wire [3:0]          active_format,
     input  wire [7:0]          active_sosf_index,
     input  wire [17:0]         active_scramble_ref,
     input  wire [17:0]         active_scramble_data,
+    input  wire                active_invert,
     input  wire [31:0]         frames,
     input  wire [31:0]         dummies,
     input  wire [31:0]         underruns,
@@ -76,6 +78,7 @@ module axil_regs #(
     localparam [9:0] SOSF_INDEX    = 10'd7;
     localparam [9:0] SCRAMBLE_REF  = 10'd8;
     localparam [9:0] SCRAMBLE_DATA = 10'd9;
+    localparam [9:0] SPECTRUM      = 10'd10;
     localparam [9:0] FRAMES        = 10'd12;
     localparam [9:0] DUMMIES       = 10'd13;
     localparam [9:0] UNDERRUNS     = 10'd14;
@@ -115,6 +118,7 @@ module axil_regs #(
     reg  [7:0]          sosf_index_q;
     reg  [17:0]         scramble_ref_q;
     reg  [17:0]         scramble_data_q;
+    reg                 invert_q;
     reg  [5:0]          coef_row_q;
     wire [ROW_BITS-1:0] stage_q;
     wire [ROW_BITS-1:0] readback_q;
@@ -150,6 +154,7 @@ module axil_regs #(
             SOSF_INDEX: write_old = {24'd0, sosf_index_q};
             SCRAMBLE_REF: write_old = {14'd0, scramble_ref_q};
             SCRAMBLE_DATA: write_old = {14'd0, scramble_data_q};
+            SPECTRUM: write_old = {31'd0, invert_q};
             COEF_ROW: write_old = {26'd0, coef_row_q};
             default: write_old = stage_wide[32*write_index[2:0] +: 32];
         endcase
@@ -159,7 +164,7 @@ module axil_regs #(
     wire        new_enable = merged[0];
     wire        commit_bit = w_strb_q[0] & w_data_q[1];
 
-    wire is_config = (write_index >= STEP) & (write_index <= SCRAMBLE_DATA);
+    wire is_config = (write_index >= STEP) & (write_index <= SPECTRUM);
     wire is_stage = (write_index[9:3] == 7'd4);
     wire is_readback = (write_index[9:3] == 7'd6);
     wire is_counter = (write_index >= FRAMES) & (write_index <= DROPPED);
@@ -277,6 +282,7 @@ module axil_regs #(
             sosf_index_q <= active_sosf_index;
             scramble_ref_q <= active_scramble_ref;
             scramble_data_q <= active_scramble_data;
+            invert_q <= active_invert;
         end else begin
             if (write_index == STEP) begin
                 step_q <= merged;
@@ -296,6 +302,9 @@ module axil_regs #(
             if (write_index == SCRAMBLE_DATA) begin
                 scramble_data_q <= merged[17:0];
             end
+            if (write_index == SPECTRUM) begin
+                invert_q <= merged[0];
+            end
         end
     end
 
@@ -305,6 +314,7 @@ module axil_regs #(
     assign shadow_sosf_index = sosf_index_q;
     assign shadow_scramble_ref = scramble_ref_q;
     assign shadow_scramble_data = scramble_data_q;
+    assign shadow_invert = invert_q;
 
     // Coefficient row select
     wire row_write = write_ok & (write_index == COEF_ROW);
@@ -394,7 +404,7 @@ module axil_regs #(
     always @(*) begin
         read_mapped = 1'b1;
         case (read_index)
-            ID: read_value = {16'hBA15, 8'h01, TAPS_CODE};
+            ID: read_value = {16'hBA15, 8'h02, TAPS_CODE};
             CONTROL: read_value = {30'd0, pending_q, enable_q};
             STATUS: read_value = {28'd0, stopping, core_rst, pending_q, running};
             STEP: read_value = step_q;
@@ -403,6 +413,7 @@ module axil_regs #(
             SOSF_INDEX: read_value = {24'd0, sosf_index_q};
             SCRAMBLE_REF: read_value = {14'd0, scramble_ref_q};
             SCRAMBLE_DATA: read_value = {14'd0, scramble_data_q};
+            SPECTRUM: read_value = {31'd0, invert_q};
             FRAMES: read_value = frames;
             DUMMIES: read_value = dummies;
             UNDERRUNS: read_value = underruns;
diff --git a/rtl/balsas_mod.v b/rtl/balsas_mod.v
index 733bbb0..9aa0126 100644
--- a/rtl/balsas_mod.v
+++ b/rtl/balsas_mod.v
@@ -141,12 +141,14 @@ module balsas_mod #(
     wire [7:0]  shadow_sosf_index;
     wire [17:0] shadow_scramble_ref;
     wire [17:0] shadow_scramble_data;
+    wire        shadow_invert;
     wire [31:0] active_step;
     wire [8:0]  active_blocks;
     wire [3:0]  active_format;
     wire [7:0]  active_sosf_index;
     wire [17:0] active_scramble_ref;
     wire [17:0] active_scramble_data;
+    wire        active_invert;
     wire        core_running;
     wire        gen_valid;
     wire [19:0] gen_sym0;
@@ -188,12 +190,14 @@ module balsas_mod #(
         .shadow_sosf_index    (shadow_sosf_index),
         .shadow_scramble_ref  (shadow_scramble_ref),
         .shadow_scramble_data (shadow_scramble_data),
+        .shadow_invert        (shadow_invert),
         .active_step          (active_step),
         .active_blocks        (active_blocks),
         .active_format        (active_format),
         .active_sosf_index    (active_sosf_index),
         .active_scramble_ref  (active_scramble_ref),
         .active_scramble_data (active_scramble_data),
+        .active_invert        (active_invert),
         .core_running         (core_running),
         .not_empty            (not_empty),
         .more_than_one        (more_than_one),
@@ -234,6 +238,7 @@ module balsas_mod #(
         .scan_en   (scan_en),
         .seed_ref  (active_scramble_ref),
         .seed_data (active_scramble_data),
+        .invert    (active_invert),
         .in_valid  (gen_valid),
         .in_sym0   (gen_sym0),
         .in_sym1   (gen_sym1),
@@ -324,12 +329,14 @@ module balsas_mod #(
         .shadow_sosf_index    (shadow_sosf_index),
         .shadow_scramble_ref  (shadow_scramble_ref),
         .shadow_scramble_data (shadow_scramble_data),
+        .shadow_invert        (shadow_invert),
         .active_step          (active_step),
         .active_blocks        (active_blocks),
         .active_format        (active_format),
         .active_sosf_index    (active_sosf_index),
         .active_scramble_ref  (active_scramble_ref),
         .active_scramble_data (active_scramble_data),
+        .active_invert        (active_invert),
         .frames               (frames),
         .dummies              (dummies),
         .underruns            (underruns),
diff --git a/rtl/pl_scrambler.v b/rtl/pl_scrambler.v
index 549517c..94c4e87 100644
--- a/rtl/pl_scrambler.v
+++ b/rtl/pl_scrambler.v
@@ -2,14 +2,15 @@
 // Two generators run side by side, the reference one for the SOSF, SFFI and superframe-aligned
 // pilot fields and the payload one for the PL stream. They share the y register, since both
 // start y at all ones and step it alike. Each pair steps both generators twice, and the first pair
-// of a superframe starts them from the active initial states. The rotation is applied one stage
-// later.
+// of a superframe starts them from the active initial states, and takes the active spectral
+// inversion with them. The rotation and the conjugate are applied one stage later.
 module pl_scrambler (
     input  wire        clk,
     input  wire        rst,
     input  wire        scan_en,
     input  wire [17:0] seed_ref,
     input  wire [17:0] seed_data,
+    input  wire        invert,
     input  wire        in_valid,
     input  wire [19:0] in_sym0,
     input  wire [19:0] in_sym1,
@@ -80,6 +81,7 @@ module pl_scrambler (
     reg [1:0]  rotation_1_q;
     reg [19:0] sym0_q;
     reg [19:0] sym1_q;
+    reg        invert_q;
 
     always @(posedge clk) begin
         if (rst) begin
@@ -108,11 +110,13 @@ module pl_scrambler (
             rotation_1_q <= 2'd0;
             sym0_q <= 20'd0;
             sym1_q <= 20'd0;
+            invert_q <= 1'b0;
         end else begin
             rotation_0_q <= in_ref ? rotation_ref_0 : rotation_data_0;
             rotation_1_q <= in_ref ? rotation_ref_1 : rotation_data_1;
             sym0_q <= in_sym0;
             sym1_q <= in_sym1;
+            invert_q <= in_sof ? invert : invert_q;
         end
     end
 
@@ -120,15 +124,17 @@ module pl_scrambler (
     wire [19:0] rotated_1;
 
     symbol_rotate u_rotate_0 (
-        .rotation (rotation_0_q),
-        .symbol   (sym0_q),
-        .rotated  (rotated_0)
+        .rotation  (rotation_0_q),
+        .conjugate (invert_q),
+        .symbol    (sym0_q),
+        .rotated   (rotated_0)
     );
 
     symbol_rotate u_rotate_1 (
-        .rotation (rotation_1_q),
-        .symbol   (sym1_q),
-        .rotated  (rotated_1)
+        .rotation  (rotation_1_q),
+        .conjugate (invert_q),
+        .symbol    (sym1_q),
+        .rotated   (rotated_1)
     );
 
     // Output register
diff --git a/rtl/sf_assembler.v b/rtl/sf_assembler.v
index da48677..1f89b22 100644
--- a/rtl/sf_assembler.v
+++ b/rtl/sf_assembler.v
@@ -18,12 +18,14 @@ module sf_assembler #(
     input  wire [7:0]  shadow_sosf_index,
     input  wire [17:0] shadow_scramble_ref,
     input  wire [17:0] shadow_scramble_data,
+    input  wire        shadow_invert,
     output wire [31:0] active_step,
     output wire [8:0]  active_blocks,
     output wire [3:0]  active_format,
     output wire [7:0]  active_sosf_index,
     output wire [17:0] active_scramble_ref,
     output wire [17:0] active_scramble_data,
+    output wire        active_invert,
     output wire        core_running,
     input  wire        not_empty,
     input  wire        more_than_one,
@@ -89,12 +91,14 @@ module sf_assembler #(
         .shadow_sosf_index    (shadow_sosf_index),
         .shadow_scramble_ref  (shadow_scramble_ref),
         .shadow_scramble_data (shadow_scramble_data),
+        .shadow_invert        (shadow_invert),
         .active_step          (active_step),
         .active_blocks        (active_blocks),
         .active_format        (active_format),
         .active_sosf_index    (active_sosf_index),
         .active_scramble_ref  (active_scramble_ref),
-        .active_scramble_data (active_scramble_data)
+        .active_scramble_data (active_scramble_data),
+        .active_invert        (active_invert)
     );
 
     sf_sequencer #(
diff --git a/rtl/sf_config.v b/rtl/sf_config.v
index 4d2674f..4bbc695 100644
--- a/rtl/sf_config.v
+++ b/rtl/sf_config.v
@@ -16,12 +16,14 @@ module sf_config (
     input  wire [7:0]  shadow_sosf_index,
     input  wire [17:0] shadow_scramble_ref,
     input  wire [17:0] shadow_scramble_data,
+    input  wire        shadow_invert,
     output wire [31:0] active_step,
     output wire [8:0]  active_blocks,
     output wire [3:0]  active_format,
     output wire [7:0]  active_sosf_index,
     output wire [17:0] active_scramble_ref,
-    output wire [17:0] active_scramble_data
+    output wire [17:0] active_scramble_data,
+    output wire        active_invert
 );
 
     reg pending_q;
@@ -49,6 +51,7 @@ module sf_config (
     reg [7:0]  sosf_index_q;
     reg [17:0] scramble_ref_q;
     reg [17:0] scramble_data_q;
+    reg        invert_q;
     wire       active_clock;
 
     clock_gate u_active_gate (
@@ -66,6 +69,7 @@ module sf_config (
             sosf_index_q <= 8'd0;
             scramble_ref_q <= 18'h00001;
             scramble_data_q <= 18'h00001;
+            invert_q <= 1'b0;
         end else begin
             step_q <= shadow_step;
             blocks_q <= shadow_blocks;
@@ -73,6 +77,7 @@ module sf_config (
             sosf_index_q <= shadow_sosf_index;
             scramble_ref_q <= shadow_scramble_ref;
             scramble_data_q <= shadow_scramble_data;
+            invert_q <= shadow_invert;
         end
     end
 
@@ -82,5 +87,6 @@ module sf_config (
     assign active_sosf_index = sosf_index_q;
     assign active_scramble_ref = scramble_ref_q;
     assign active_scramble_data = scramble_data_q;
+    assign active_invert = invert_q;
 
 endmodule
diff --git a/rtl/symbol_rotate.v b/rtl/symbol_rotate.v
index 6a8e0d8..0dfdf3b 100644
--- a/rtl/symbol_rotate.v
+++ b/rtl/symbol_rotate.v
@@ -1,8 +1,10 @@
-// Rotation of one symbol by R x 90 degrees; the clamped input range keeps every negation exact.
+// Rotation of one symbol by R x 90 degrees, then its conjugate where asked; the clamped input range
+// keeps every negation exact.
 module symbol_rotate (
     input  wire [1:0]  rotation,
+    input  wire        conjugate,
     input  wire [19:0] symbol,
-    output reg  [19:0] rotated
+    output wire [19:0] rotated
 );
 
     wire [9:0] i = symbol[19:10];
@@ -10,13 +12,30 @@ module symbol_rotate (
     wire [9:0] minus_i = -i;
     wire [9:0] minus_q = -q;
 
+    reg [9:0] rotated_i;
+    reg [9:0] rotated_q;
+
     always @(*) begin
         case (rotation)
-            2'd0: rotated = {i, q};
-            2'd1: rotated = {minus_q, i};
-            2'd2: rotated = {minus_i, minus_q};
-            default: rotated = {q, minus_i};
+            2'd0: rotated_i = i;
+            2'd1: rotated_i = minus_q;
+            2'd2: rotated_i = minus_i;
+            default: rotated_i = q;
         endcase
     end
 
+    // The conjugate's Q is the Q of the rotation by a further 180 degrees
+    wire [1:0] q_rotation = {rotation[1] ^ conjugate, rotation[0]};
+
+    always @(*) begin
+        case (q_rotation)
+            2'd0: rotated_q = q;
+            2'd1: rotated_q = i;
+            2'd2: rotated_q = minus_q;
+            default: rotated_q = minus_i;
+        endcase
+    end
+
+    assign rotated = {rotated_i, rotated_q};
+
 endmodule
