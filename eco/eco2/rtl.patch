--- a/rtl/dof_input.sv
+++ b/rtl/dof_input.sv
@@ -33,8 +33,9 @@
   logic       ready_next;
   logic [8:0] count;
 
-  // framing
-  assign accept = pix_in_valid & pix_in_ready;
+  // framing. The block's ready port is this register gated by the synchronized reset (twinspot_dof), and a beat is
+  // accepted only while that port is high.
+  assign accept = pix_in_valid & pix_in_ready & core_reset_n;
   assign start = accept & !in_tile & pix_in_first;
   assign keep = accept & (in_tile | pix_in_first);
   assign finish = accept & in_tile & (count == 9'd511);
--- a/rtl/twinspot_dof.sv
+++ b/rtl/twinspot_dof.sv
@@ -67,6 +67,7 @@
   logic [511:0] coefficient_table;
 
   // input and coefficient unit
+  logic         input_ready;
   logic         in_tile;
   logic         tile_start;
   logic         beat_valid;
@@ -124,6 +125,9 @@
   logic [35:0]  result_state_0;
   logic [35:0]  result_state_1;
   logic [1:0]   slot_released;
+  logic         output_valid;
+  logic         output_first;
+  logic         output_last;
 
   assign scan_out = 16'd0;
 
@@ -206,7 +210,7 @@
     .core_reset_n  (core_reset_n),
     .scan_en       (scan_en),
     .pix_in_valid  (pix_in_valid),
-    .pix_in_ready  (pix_in_ready),
+    .pix_in_ready  (input_ready),
     .pix_in_first  (pix_in_first),
     .pix_in_data   (pix_in_data),
     .pair_busy     (pair_busy),
@@ -426,13 +430,21 @@
     .result_state_0 (result_state_0),
     .result_state_1 (result_state_1),
     .slot_released  (slot_released),
-    .pix_out_valid  (pix_out_valid),
+    .pix_out_valid  (output_valid),
     .pix_out_ready  (pix_out_ready),
-    .pix_out_first  (pix_out_first),
-    .pix_out_last   (pix_out_last),
+    .pix_out_first  (output_first),
+    .pix_out_last   (output_last),
     .pix_out_data   (pix_out_data)
   );
 
+  // The ready and valid ports of the core domain, with the output beat's framing, are gated by the synchronized
+  // reset, because their registers clear only one edge after the domain enters reset. No transfer is then offered
+  // or accepted from the first cycle of the reset.
+  assign pix_in_ready = input_ready & core_reset_n;
+  assign pix_out_valid = output_valid & core_reset_n;
+  assign pix_out_first = output_first & core_reset_n;
+  assign pix_out_last = output_last & core_reset_n;
+
   // through-bus
   dof_through u_through (
     .core_clk          (core_clk),
