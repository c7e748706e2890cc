--- a/tb/twinspot_dof_tb.sv
+++ b/tb/twinspot_dof_tb.sv
@@ -73,6 +73,7 @@
   localparam int OUT_ALWAYS = 0;
   localparam int OUT_RANDOM = 1;
   localparam int OUT_BURSTS = 2;
+  localparam int OUT_TEST = 3;
 
   localparam int THROUGH_IDLE = 0;
   localparam int THROUGH_HALF = 1;
@@ -273,6 +274,8 @@
   bit checks_on = 1'b0;
   longint core_fall = NEVER;
   longint core_rise = NEVER;
+  real core_fall_offset = 0.0;
+  real core_rise_offset = 0.0;
   longint cfg_fall = NEVER;
   longint cfg_rise = NEVER;
   real cfg_fall_offset = 0.0;
@@ -356,6 +359,39 @@
     return last;
   endfunction
 
+  // A core_rst_n change reaches the core domain at the second core_clk edge after it. Within the window of an edge
+  // it may be taken by that edge or the next, so the domain changes at one of two edges.
+  function automatic void core_change_edges(longint change_edge, real offset_ns, output longint first,
+                                            output longint last);
+    first = change_edge + 2;
+    last = change_edge + 2;
+    if (offset_ns < SYNC_WINDOW_NS) first = change_edge + 1;
+    if (period_ns - offset_ns < SYNC_WINDOW_NS) last = change_edge + 3;
+  endfunction
+
+  // the edge from which the domain is surely in reset
+  function automatic longint core_reset_edge();
+    longint first;
+    longint last;
+    core_change_edges(core_fall, core_fall_offset, first, last);
+    return last;
+  endfunction
+
+  // the domain in the core_clk cycle that starts at edge k
+  function automatic int core_domain(longint k);
+    longint first;
+    longint last;
+    if (core_fall == NEVER) return DOMAIN_OUT;
+    core_change_edges(core_fall, core_fall_offset, first, last);
+    if (k < first) return DOMAIN_OUT;
+    if (k < last) return DOMAIN_EITHER;
+    if (core_rise == NEVER) return DOMAIN_IN;
+    core_change_edges(core_rise, core_rise_offset, first, last);
+    if (k < first) return DOMAIN_IN;
+    if (k < last) return DOMAIN_EITHER;
+    return DOMAIN_OUT;
+  endfunction
+
   // edges at which the through-bus valid flops surely, or possibly, take their reset
   function automatic bit fabric_sure(longint edge_index);
     return in_window(after(fabric_fall, 3), after(fabric_rise, 2), edge_index);
@@ -576,6 +612,7 @@
       case (out_mode)
         OUT_ALWAYS: pix_out_ready = 1'b1;
         OUT_RANDOM: pix_out_ready = chance(out_permille);
+        OUT_TEST: ;
         default: begin
           if (out_stall_left > 0) begin
             out_stall_left--;
@@ -771,6 +808,21 @@
       generations[generation_new].chosen = matched_set;
   endfunction
 
+  // The readies, valids and framing of the core domain are low in every cycle that the domain is surely in reset,
+  // its first included. A cycle in which the domain may or may not be in reset is left out.
+  function automatic void check_core_reset_ports(longint edge_index);
+    string ports;
+    if (core_domain(edge_index - 1) != DOMAIN_IN) return;
+    ports = "";
+    if (pix_in_ready) ports = {ports, ", pix_in_ready"};
+    if (pix_out_valid) ports = {ports, ", pix_out_valid"};
+    if (pix_out_first) ports = {ports, ", pix_out_first"};
+    if (pix_out_last) ports = {ports, ", pix_out_last"};
+    if (ports == "") return;
+    fail($sformatf("%s high in the core_clk cycle from edge %0d, cycle %0d of the core reset, pin low after edge %0d",
+                   ports.substr(2, ports.len() - 1), edge_index - 1, edge_index - core_reset_edge(), core_fall));
+  endfunction
+
   function automatic void core_flush(longint edge_index);
     int g;
     int pending_set;
@@ -805,6 +857,7 @@
       if (core_sure(e) && (pix_in_ready || pix_out_valid))
         fail($sformatf("pix_in_ready %0d and pix_out_valid %0d while the core domain is in reset", pix_in_ready,
                        pix_out_valid));
+      check_core_reset_ports(e);
 
       // input framing
       if (pix_in_valid && pix_in_ready) begin
@@ -1408,6 +1461,7 @@
     core_rst_n = 1'b0;
     if (with_cfg) cfg_rst_n = 1'b0;
     core_fall = core_edge;
+    core_fall_offset = $realtime - core_edge_ns;
     core_rise = NEVER;
     if (with_cfg) begin
       cfg_fall = core_edge;
@@ -1421,6 +1475,7 @@
           #(cycles * period_ns);
           core_rst_n = 1'b1;
           core_rise = core_edge;
+          core_rise_offset = $realtime - core_edge_ns;
           core_released();
           reset_change_ns = $realtime;
         end
@@ -1436,6 +1491,7 @@
       #(cycles * period_ns);
       core_rst_n = 1'b1;
       core_rise = core_edge;
+      core_rise_offset = $realtime - core_edge_ns;
       core_released();
       reset_change_ns = $realtime;
     end
@@ -1450,6 +1506,7 @@
     #(half_ns + offset_ns);
     core_rst_n = 1'b0;
     core_fall = core_edge;
+    core_fall_offset = $realtime - core_edge_ns;
     core_rise = NEVER;
     reset_change_ns = $realtime;
   endtask
@@ -1459,6 +1516,7 @@
     #(half_ns + offset_ns);
     core_rst_n = 1'b1;
     core_rise = core_edge;
+    core_rise_offset = $realtime - core_edge_ns;
     core_released();
     reset_change_ns = $realtime;
   endtask
@@ -1930,12 +1988,46 @@
     end
   endtask
 
+  // Two tiles go in with pix_out_ready held low from output beat stop_beat, and the pin falls 0.3 ns after an edge
+  // while that beat waits, with the second tile going in or with both tiles in. A step of one cycle moves the fall
+  // to the other phase of pix_in_ready, which with one lane is high only in every second cycle of a tile.
+  task automatic reset_with_beat_waiting(int stop_beat, bit going_in, int step);
+    longint start;
+    bit reached;
+    activate_set(SET_A);
+    out_mode = OUT_TEST;
+    send_tile(random_tile());
+    send_tile(random_tile());
+    start = core_edge;
+    reached = 1'b0;
+    while (!reached && core_edge - start < 8 * IN_BEATS) begin
+      @(negedge core_clk);
+      pix_out_ready = out_count < stop_beat;
+      reached = out_waiting && out_count == stop_beat &&
+                (going_in ? frame_count > 0 : input_idle() && frame_count == 0);
+    end
+    if (!reached) fail($sformatf("bench: output beat %0d never waited %s", stop_beat,
+                                 going_in ? "with a tile going in" : "with both tiles in"));
+    pulse_core_reset(3, 0.3, 1'b0, core_edge + 1 + step);
+
+    // the cut tile's remaining beats are dropped
+    out_mode = OUT_ALWAYS;
+    send_tile(random_tile());
+    wait_drained();
+  endtask
+
   task automatic test_core_reset();
     logic [31:0] data;
     logic [1:0] response;
 
     through_mode = THROUGH_HALF;
 
+    // an output beat waiting, first or last of its tile
+    for (int n = 0; n < 5; n++) begin
+      /*verilator unroll_disable*/
+      reset_with_beat_waiting(n < 2 || n == 4 ? 0 : OUT_BEATS - 1, n < 4, n % 2);
+    end
+
     // alone in mid-traffic, with registers read meanwhile
     for (int n = 0; n < 4; n++) begin
       int target = n < 2 ? 1 + random_below(500) : 1 + random_below(100);
