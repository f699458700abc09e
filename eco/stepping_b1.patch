--- a/rtl/fce_lane.sv
+++ b/rtl/fce_lane.sv
@@ -19,6 +19,7 @@
   input  logic [7:0]           cfg_width,
   input  logic [7:0]           cfg_height,
   input  logic                 cfg_format,
+  input  logic                 cfg_expand_only,
   input  logic [31:0]          cfg_fmask_base,
   input  logic [31:0]          cfg_color_base,
   input  logic [15:0]          cfg_slot_stride,
@@ -140,6 +141,17 @@
   logic free_valid;
   logic [SLOT_BITS-1:0] free_slot;
 
+  // EXPAND_ONLY
+  // cfg_expand_only is static from pass_start on, as the other cfg_* inputs
+  // are, and a register of its own takes it every cycle, so that the top's
+  // path to the lane ends at a register beside the pin. The top changes it
+  // only between passes, when no tile closes, so the register holds the
+  // pass's value wherever close_single is read.
+  logic expand_only_q;
+  always_ff @(posedge core_clk) begin
+    expand_only_q <= cfg_expand_only;
+  end
+
   lane_bank u_bank (
     .clk          (core_clk),
     .rst_n        (reset_n_q),
@@ -160,7 +172,7 @@
     .close_start  (close_start),
     .close_tile   (close_tile),
     .close_slot   (close_slot),
-    .close_single (close_single),
+    .close_single (close_single & !expand_only_q),
     .close_done   (close_done),
     .finish_valid (finish_valid),
     .free_valid   (free_valid),
--- a/rtl/fce_top.sv
+++ b/rtl/fce_top.sv
@@ -186,6 +186,7 @@
   logic [7:0]  held_width;
   logic [7:0]  held_height;
   logic        held_format;
+  logic        held_expand_only;
   logic        snapshot_request;
   logic        snapshot_ack;
   logic        snapshot_running;
@@ -221,6 +222,7 @@
     .held_width             (held_width),
     .held_height            (held_height),
     .held_format            (held_format),
+    .held_expand_only       (held_expand_only),
     .snapshot_request       (snapshot_request),
     .snapshot_ack           (snapshot_ack),
     .snapshot_running       (snapshot_running),
@@ -240,6 +242,7 @@
   logic [7:0]  cfg_width;
   logic [7:0]  cfg_height;
   logic        cfg_format;
+  logic        cfg_expand_only;
   logic [31:0] cfg_fmask_base;
   logic [31:0] cfg_color_base;
   logic [15:0] cfg_slot_stride;
@@ -268,6 +271,7 @@
     .held_width             (held_width),
     .held_height            (held_height),
     .held_format            (held_format),
+    .held_expand_only       (held_expand_only),
     .snapshot_request       (snapshot_request),
     .snapshot_ack           (snapshot_ack),
     .snapshot_running       (snapshot_running),
@@ -284,6 +288,7 @@
     .cfg_width              (cfg_width),
     .cfg_height             (cfg_height),
     .cfg_format             (cfg_format),
+    .cfg_expand_only        (cfg_expand_only),
     .cfg_fmask_base         (cfg_fmask_base),
     .cfg_color_base         (cfg_color_base),
     .cfg_slot_stride        (cfg_slot_stride),
@@ -380,6 +385,7 @@
     .cfg_width       (cfg_width),
     .cfg_height      (cfg_height),
     .cfg_format      (cfg_format),
+    .cfg_expand_only (cfg_expand_only),
     .cfg_fmask_base  (cfg_fmask_base),
     .cfg_color_base  (cfg_color_base),
     .cfg_slot_stride (cfg_slot_stride),
@@ -434,6 +440,7 @@
     .cfg_width       (cfg_width),
     .cfg_height      (cfg_height),
     .cfg_format      (cfg_format),
+    .cfg_expand_only (cfg_expand_only),
     .cfg_fmask_base  (cfg_fmask_base),
     .cfg_color_base  (cfg_color_base),
     .cfg_slot_stride (cfg_slot_stride),
@@ -488,6 +495,7 @@
     .cfg_width       (cfg_width),
     .cfg_height      (cfg_height),
     .cfg_format      (cfg_format),
+    .cfg_expand_only (cfg_expand_only),
     .cfg_fmask_base  (cfg_fmask_base),
     .cfg_color_base  (cfg_color_base),
     .cfg_slot_stride (cfg_slot_stride),
@@ -542,6 +550,7 @@
     .cfg_width       (cfg_width),
     .cfg_height      (cfg_height),
     .cfg_format      (cfg_format),
+    .cfg_expand_only (cfg_expand_only),
     .cfg_fmask_base  (cfg_fmask_base),
     .cfg_color_base  (cfg_color_base),
     .cfg_slot_stride (cfg_slot_stride),
--- a/rtl/top_pass_control.sv
+++ b/rtl/top_pass_control.sv
@@ -16,6 +16,7 @@
   input  logic [7:0]  held_width,
   input  logic [7:0]  held_height,
   input  logic        held_format,
+  input  logic        held_expand_only,
 
   // SNAPSHOT CROSSING
   output logic        snapshot_request,
@@ -36,6 +37,7 @@
   output logic [7:0]  cfg_width,
   output logic [7:0]  cfg_height,
   output logic        cfg_format,
+  output logic        cfg_expand_only,
   output logic [31:0] cfg_fmask_base,
   output logic [31:0] cfg_color_base,
   output logic [15:0] cfg_slot_stride,
@@ -123,6 +125,12 @@
   );
 
   always_ff @(posedge clk) begin
+    if (take_accept) begin
+      cfg_expand_only <= held_expand_only;
+    end
+  end
+
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       cfg_target <= 2'd0;
     end else if (take_accept) begin
--- a/rtl/top_registers.sv
+++ b/rtl/top_registers.sv
@@ -26,6 +26,7 @@
   output logic [7:0]  held_width,
   output logic [7:0]  held_height,
   output logic        held_format,
+  output logic        held_expand_only,
 
   // SNAPSHOT CROSSING
   input  logic        snapshot_request,
@@ -42,7 +43,7 @@
 );
 
   localparam int TARGETS = 4;
-  localparam logic [31:0] ID_VALUE = {16'h4643, 8'd1, 8'(fce_pkg::TRACKER_ENTRIES)};
+  localparam logic [31:0] ID_VALUE = {16'h4643, 8'd2, 8'(fce_pkg::TRACKER_ENTRIES)};
 
   localparam logic [2:0] INDEX_CTRL = 3'd1;
   localparam logic [2:0] INDEX_ERROR = 3'd3;
@@ -73,6 +74,7 @@
   logic [15:0] slot_stride [TARGETS];
   logic [15:0] size [TARGETS];          // {HEIGHT, WIDTH}
   logic [TARGETS-1:0] format;
+  logic [TARGETS-1:0] expand_only;
 
   for (genvar t = 0; t < TARGETS; t++) begin : g_target
     logic [6:0] word_load;
@@ -138,8 +140,10 @@
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         format[t] <= 1'b0;
+        expand_only[t] <= 1'b0;
       end else if (word_load[6]) begin
         format[t] <= write_data[0];
+        expand_only[t] <= write_data[1];
       end
     end
   end
@@ -260,6 +264,12 @@
           held_width,
           held_format} = held;
 
+  always_ff @(posedge clk) begin
+    if (start_load) begin
+      held_expand_only <= expand_only[start_target];
+    end
+  end
+
   // STATUS SNAPSHOT
   logic        snapshot_request_sync;
   logic [31:0] status_tiles;
@@ -401,7 +411,7 @@
         3'd3: read_data = color_base[read_target];
         3'd4: read_data[15:0] = slot_stride[read_target];
         3'd5: read_data = {8'd0, size[read_target][15:8], 8'd0, size[read_target][7:0]};
-        3'd6: read_data[0] = format[read_target];
+        3'd6: read_data[1:0] = {expand_only[read_target], format[read_target]};
         default: read_data = 32'd0;
       endcase
     end
