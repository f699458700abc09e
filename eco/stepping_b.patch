--- a/rtl/fce_lane.sv
+++ b/rtl/fce_lane.sv
@@ -134,6 +134,7 @@
   logic close_start;
   logic [11:0] close_tile;
   logic [SLOT_BITS-1:0] close_slot;
+  logic close_single;
   logic close_done;
   logic finish_valid;
   logic free_valid;
@@ -159,6 +160,7 @@
     .close_start  (close_start),
     .close_tile   (close_tile),
     .close_slot   (close_slot),
+    .close_single (close_single),
     .close_done   (close_done),
     .finish_valid (finish_valid),
     .free_valid   (free_valid),
@@ -350,6 +352,7 @@
     .close_start    (close_start),
     .close_tile     (close_tile),
     .close_slot     (close_slot),
+    .close_single   (close_single),
     .close_done     (close_done),
     .col_accept     (col_accept),
     .col_mask       (cc_col_mask),
--- a/rtl/lane_bank.sv
+++ b/rtl/lane_bank.sv
@@ -27,6 +27,7 @@
   input  logic                 close_start,
   input  logic [11:0]          close_tile,   // {tile_y, tile_x[6:2]}
   input  logic [SLOT_BITS-1:0] close_slot,
+  input  logic                 close_single,
   input  logic                 close_done,
   output logic                 finish_valid,
   output logic                 free_valid,
@@ -119,6 +120,7 @@
   logic finish_valid_q;
   logic [11:0] finish_tile_q;
   logic [SLOT_BITS-1:0] finish_slot_q;
+  logic finish_single_q;
   logic update_q;
   logic finish_read;
   logic finish_bank;
@@ -130,7 +132,7 @@
   assign finish_bank = finish_tile_q[5];
   assign finish_addr = {target, finish_tile_q[11:6]};
   assign state_mask = 64'd3 << {finish_tile_q[4:0], 1'b0};
-  assign state_bits = {32{STATE_EXPANDED}} & state_mask;
+  assign state_bits = {32{finish_single_q ? STATE_SINGLE : STATE_EXPANDED}} & state_mask;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -146,6 +148,7 @@
     if (close_start) begin
       finish_tile_q <= close_tile;
       finish_slot_q <= close_slot;
+      finish_single_q <= close_single;
     end
   end
 
--- a/rtl/lane_elim.sv
+++ b/rtl/lane_elim.sv
@@ -43,6 +43,7 @@
   output logic                 close_start,
   output logic [11:0]          close_tile,
   output logic [SLOT_BITS-1:0] close_slot,
+  output logic                 close_single,
   output logic                 close_done,
 
   // statistics
@@ -253,6 +254,29 @@
     end
   end
 
+  // SINGLE-FRAGMENT TILE
+  // The terms read the result register, because the eliminate path into it
+  // has little slack. The result is taken with the tile's last row as that
+  // row leaves, and the running value starts again after it.
+  logic [7:0] pixel_single;
+  logic tile_single_q;
+
+  for (genvar p = 0; p < 8; p++) begin : g_single
+    assign pixel_single[p] = (element_row_q[12*p +: 2] == element_row_q[12*p + 2 +: 2])
+                           & (element_row_q[12*p +: 2] == element_row_q[12*p + 4 +: 2])
+                           & (element_row_q[12*p +: 2] == element_row_q[12*p + 6 +: 2]);
+  end
+
+  assign close_single = tile_single_q & (&pixel_single);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      tile_single_q <= 1'b1;
+    end else if (element_push) begin
+      tile_single_q <= element_last_q | close_single;
+    end
+  end
+
   // PIXEL STATISTICS
   logic [3:0] accepted_pixels;
   logic [3:0] stat_pixels_q;
