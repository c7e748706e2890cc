--- a/tb/twinspot_dof_tb.sv
+++ b/tb/twinspot_dof_tb.sv
@@ -275,6 +275,8 @@
   longint core_rise = NEVER;
   longint cfg_fall = NEVER;
   longint cfg_rise = NEVER;
+  real cfg_fall_offset = 0.0;
+  real cfg_rise_offset = 0.0;
   longint fabric_fall = NEVER;
   longint fabric_rise = NEVER;
   real reset_change_ns = -100.0;
@@ -311,6 +313,49 @@
     return in_window(next_cfg_edge(cfg_fall), cfg_rise == NEVER ? NEVER : next_cfg_edge(cfg_rise) + 6, edge_index);
   endfunction
 
+  // register domain's reset, cycle by cycle
+  localparam real SYNC_WINDOW_NS = 0.1;
+  localparam int DOMAIN_OUT = 0;
+  localparam int DOMAIN_IN = 1;
+  localparam int DOMAIN_EITHER = 2;
+
+  // A pin change is taken by the first cfg_clk edge after it and reaches the domain one edge later. Within the
+  // window of an edge it may be taken by that edge or the next, so the domain changes at one of two edges.
+  function automatic void cfg_change_edges(longint change_edge, real offset_ns, output longint first,
+                                           output longint last);
+    real since;
+    longint sample;
+    since = change_edge % 2 == 0 ? offset_ns : period_ns + offset_ns;
+    sample = next_cfg_edge(change_edge);
+    first = sample + 2;
+    last = sample + 2;
+    if (since < SYNC_WINDOW_NS) first = sample;
+    if (2.0 * period_ns - since < SYNC_WINDOW_NS) last = sample + 4;
+  endfunction
+
+  // the domain in the cfg_clk cycle that starts at edge k
+  function automatic int cfg_domain(longint k);
+    longint first;
+    longint last;
+    if (cfg_fall == NEVER) return DOMAIN_OUT;
+    cfg_change_edges(cfg_fall, cfg_fall_offset, first, last);
+    if (k < first) return DOMAIN_OUT;
+    if (k < last) return DOMAIN_EITHER;
+    if (cfg_rise == NEVER) return DOMAIN_IN;
+    cfg_change_edges(cfg_rise, cfg_rise_offset, first, last);
+    if (k < first) return DOMAIN_IN;
+    if (k < last) return DOMAIN_EITHER;
+    return DOMAIN_OUT;
+  endfunction
+
+  // the edge at which the domain surely leaves its reset
+  function automatic longint cfg_release_edge();
+    longint first;
+    longint last;
+    cfg_change_edges(cfg_rise, cfg_rise_offset, first, last);
+    return last;
+  endfunction
+
   // edges at which the through-bus valid flops surely, or possibly, take their reset
   function automatic bit fabric_sure(longint edge_index);
     return in_window(after(fabric_fall, 3), after(fabric_rise, 2), edge_index);
@@ -896,6 +941,51 @@
     pending_state = PENDING_ZERO;
   endfunction
 
+  // write readies
+  localparam int READY_LOW = 0;
+  localparam int READY_HIGH = 1;
+  localparam int READY_UNKNOWN = 2;
+  int ready_model = READY_LOW;
+
+  // The readies are a register that rises after a cycle with both valids, no response held and the readies low,
+  // and falls at the next edge, gated by the domain's reset. Where the reset edge is uncertain, the model is
+  // taken up again from the port once the domain is surely out of reset.
+  function automatic void check_write_ready(longint edge_index);
+    int domain;
+    int expected;
+    bit both;
+    string state;
+    domain = cfg_domain(edge_index - 2);
+    if (axi_awready != axi_wready)
+      fail($sformatf("axi_awready %0d and axi_wready %0d differ", axi_awready, axi_wready));
+    if (domain == DOMAIN_OUT && ready_model == READY_UNKNOWN) ready_model = axi_awready ? READY_HIGH : READY_LOW;
+    if (domain == DOMAIN_IN) expected = READY_LOW;
+    else if (domain == DOMAIN_OUT || ready_model == READY_LOW) expected = ready_model;
+    else expected = READY_UNKNOWN;
+    if (expected != READY_UNKNOWN && axi_awready != (expected == READY_HIGH)) begin
+      if (domain == DOMAIN_IN) state = "in reset";
+      else if (domain == DOMAIN_OUT) state = "out of reset";
+      else state = "either in or out of reset";
+      fail($sformatf("axi_awready %0d in the cfg_clk cycle from edge %0d, expected %0d with the register domain %s",
+                     axi_awready, edge_index - 2, expected == READY_HIGH, state));
+    end
+
+    // next cycle, from the port once out of reset so that one miss is reported once
+    both = axi_awvalid && axi_wvalid && !axi_bvalid;
+    if (domain == DOMAIN_IN) ready_model = READY_LOW;
+    else if (domain == DOMAIN_OUT) ready_model = !axi_awready && both ? READY_HIGH : READY_LOW;
+    else ready_model = ready_model == READY_HIGH || axi_awready || !both ? READY_LOW : READY_UNKNOWN;
+  endfunction
+
+  // outputs of the configuration interface move only at a rising edge of cfg_clk
+  always @(axi_awready or axi_wready or axi_bvalid or axi_bresp or axi_arready or axi_rvalid or axi_rdata or
+           axi_rresp) begin
+    if (checks_on && !(cfg_clk && $realtime == core_edge_ns))
+      fail($sformatf("AXI outputs changed %0.3f ns after a rising edge of cfg_clk: ready %0d %0d %0d, valid %0d %0d",
+                     $realtime - core_edge_ns + (cfg_clk ? 0.0 : period_ns), axi_awready, axi_wready, axi_arready,
+                     axi_bvalid, axi_rvalid));
+  end
+
   always @(posedge cfg_clk) begin
     longint e;
     bit maybe;
@@ -1005,9 +1095,8 @@
         end else begin
           write_expect = EXPECT_EITHER;
         end
-      end else if (axi_awvalid && axi_wvalid && !axi_bvalid && !maybe) begin
-        fail("write not accepted although no write response waits");
       end
+      check_write_ready(e);
     end
   end
 
@@ -1150,6 +1239,92 @@
     write_register(ADDR_CONTROL, 32'h1);
   endtask
 
+  // writes driven by the test itself, from a drive point
+  task automatic wait_write_accepted(longint since);
+    int waited;
+    waited = 0;
+    while (aw_fire_edge <= since && waited <= AXI_TIMEOUT) begin
+      cfg_drive_point();
+      waited++;
+    end
+    if (aw_fire_edge <= since) fail("write never accepted");
+  endtask
+
+  task automatic drive_write(logic [11:0] address, logic [31:0] data);
+    axi_awvalid = 1'b1;
+    axi_awaddr = address;
+    axi_wvalid = 1'b1;
+    axi_wdata = data;
+    axi_wstrb = 4'hF;
+  endtask
+
+  task automatic wait_write_answered();
+    int waited;
+    waited = 0;
+    while (b_fire_edge < aw_fire_edge && waited <= AXI_TIMEOUT) begin
+      cfg_drive_point();
+      waited++;
+    end
+    if (b_fire_edge < aw_fire_edge) fail("write never answered");
+  endtask
+
+  // the address lead cycles before the data, or after it when lead is negative
+  task automatic staggered_write(logic [11:0] address, logic [31:0] data, int lead);
+    longint both_edge;
+    cfg_drive_point();
+    if (lead >= 0) begin
+      axi_awvalid = 1'b1;
+      axi_awaddr = address;
+    end
+    if (lead <= 0) begin
+      axi_wvalid = 1'b1;
+      axi_wdata = data;
+      axi_wstrb = 4'hF;
+    end
+    repeat (lead < 0 ? -lead : lead) cfg_drive_point();
+    drive_write(address, data);
+    both_edge = core_edge;
+    wait_write_accepted(both_edge);
+    axi_awvalid = 1'b0;
+    axi_wvalid = 1'b0;
+    wait_write_answered();
+    if (aw_fire_edge != both_edge + 4 || b_fire_edge != both_edge + 6)
+      fail($sformatf("write with the address %0d cycles ahead accepted at edge %0d, answered at %0d, expected %0d, %0d",
+                     lead, aw_fire_edge, b_fire_edge, both_edge + 4, both_edge + 6));
+  endtask
+
+  // valids held high over count writes, axi_bready low for hold cycles after each acceptance
+  task automatic write_train(int count, int hold);
+    longint start;
+    longint accepted;
+    cfg_drive_point();
+    start = core_edge;
+    accepted = start;
+    drive_write(ADDR_FOCUS, random32());
+    for (int n = 0; n < count; n++) begin
+      longint expected;
+      /*verilator unroll_disable*/
+      expected = n == 0 ? start + 4 : accepted + 2 * hold + 6;
+      wait_write_accepted(accepted);
+      if (aw_fire_edge != expected || (n > 0 && b_fire_edge != accepted + 2 * hold + 2))
+        fail($sformatf("write %0d of a train with axi_bready low for %0d cycles accepted at edge %0d, expected %0d",
+                       n, hold, aw_fire_edge, expected));
+      accepted = aw_fire_edge;
+      if (n < count - 1) begin
+        drive_write(n % 4 == 2 ? ADDR_TABLE + 12'(4 * random_below(16)) : register_address((n + 1) % 4), random32());
+      end else begin
+        axi_awvalid = 1'b0;
+        axi_wvalid = 1'b0;
+      end
+      if (hold > 0) begin
+        axi_bready = 1'b0;
+        repeat (hold) cfg_drive_point();
+        axi_bready = 1'b1;
+      end
+    end
+    wait_write_answered();
+  endtask
+
   // pending after a configuration reset
   int pending_clear_checks = 0;
 
@@ -1236,6 +1411,7 @@
     core_rise = NEVER;
     if (with_cfg) begin
       cfg_fall = core_edge;
+      cfg_fall_offset = $realtime - core_edge_ns;
       cfg_rise = NEVER;
     end
     reset_change_ns = $realtime;
@@ -1252,6 +1428,7 @@
           #(2 * cycles * period_ns);
           cfg_rst_n = 1'b1;
           cfg_rise = core_edge;
+          cfg_rise_offset = $realtime - core_edge_ns;
           reset_change_ns = $realtime;
         end
       join
@@ -1296,11 +1473,13 @@
     #(half_ns + offset_ns);
     cfg_rst_n = 1'b0;
     cfg_fall = core_edge;
+    cfg_fall_offset = $realtime - core_edge_ns;
     cfg_rise = NEVER;
     reset_change_ns = $realtime;
     #(2 * cycles * period_ns);
     cfg_rst_n = 1'b1;
     cfg_rise = core_edge;
+    cfg_rise_offset = $realtime - core_edge_ns;
     reset_change_ns = $realtime;
   endtask
 
@@ -1443,7 +1622,7 @@
     junk = set_words[new_set * SET_WORDS] ^ 32'h5A5;
     fork
       begin
-        wait_cfg_edge(commit_edge - 4);
+        wait_cfg_edge(commit_edge - 6);
         if (with_commit) commit();
         write_register(ADDR_FOCUS, junk);
       end
@@ -1603,18 +1782,20 @@
     write_register(ADDR_CONTROL, 32'h1, 4'b1110);
     read_register(ADDR_CONTROL);
 
-    // a read and a write of one register accepted in one cycle
-    for (int n = 0; n < 4; n++) begin
+    // a read and a write of one register accepted in one cycle, the read posted a cycle after the write
+    for (int n = 0; n < 5; n++) begin
+      logic [11:0] address;
       /*verilator unroll_disable*/
+      address = n < 4 ? ADDR_GAIN : ADDR_TABLE;
       fork
-        write_register(ADDR_GAIN, random32());
-        read_register(ADDR_GAIN);
+        write_register(address, random32());
+        begin
+          cfg_drive_point();
+          read_register(address);
+        end
       join
+      if (aw_fire_edge != ar_fire_edge) fail("bench: the read and the write were accepted in different cycles");
     end
-    fork
-      write_register(ADDR_TABLE, random32());
-      read_register(ADDR_TABLE);
-    join
 
     // the address may come before the data, and a waiting response holds the next write
     cfg_drive_point();
@@ -1625,7 +1806,7 @@
     repeat (3) cfg_drive_point();
     axi_bready = 1'b0;
     axi_wvalid = 1'b1;
-    cfg_drive_point();
+    wait_write_accepted(core_edge);
     axi_awaddr = ADDR_FOCUS;
     axi_wdata = 32'h0000_0654;
     repeat (4) cfg_drive_point();
@@ -1645,6 +1826,19 @@
     join
     read_all_registers();
 
+    // the address ahead of the data, behind it, and both together
+    for (int lead = -3; lead <= 3; lead++) begin
+      /*verilator unroll_disable*/
+      staggered_write(register_address(lead < 0 ? lead + 3 : 16 + lead), random32(), lead);
+    end
+    read_all_registers();
+
+    // back to back, with axi_bready held high and then low
+    write_train(8, 0);
+    write_train(8, 1);
+    write_train(8, 4);
+    read_all_registers();
+
     // the programmed set reaches the filter only with COMMIT
     program_set(SET_B);
     send_tile(random_tile());
@@ -1815,7 +2009,7 @@
       commit_edge = core_edge + 20;
       fork
         begin
-          wait_cfg_edge(commit_edge - 4);
+          wait_cfg_edge(commit_edge - 6);
           commit();
         end
         pulse_core_reset(3, random_offset(), 1'b0, commit_edge + delay);
@@ -1878,7 +2072,7 @@
       commit_edge = core_edge + 20;
       fork
         begin
-          wait_cfg_edge(commit_edge - 4);
+          wait_cfg_edge(commit_edge - 6);
           commit();
         end
         pulse_cfg_reset(3, offsets[n % 4], commit_edge + 2 * (n / 2) - 6);
@@ -1909,6 +2103,68 @@
     read_all_registers();
     send_tile(random_tile());
     wait_drained();
+
+    // The pin falls 0.2 ns after a cfg_clk falling edge, well clear of the synchronizer window, so the domain
+    // enters reset exactly at the second rising edge after it and leaves 3 cycles later.
+
+    // a write whose valids rise before, at or after the release
+    for (int lead = -2; lead <= 2; lead++) begin
+      longint fall_edge;
+      longint release_edge;
+      longint valid_edge;
+      /*verilator unroll_disable*/
+      cfg_drive_point();
+      fall_edge = core_edge + 3;
+      release_edge = fall_edge + 9;
+      valid_edge = release_edge + 2 * lead;
+      fork
+        pulse_cfg_reset(3, 0.2, fall_edge);
+        begin
+          wait_cfg_edge(valid_edge);
+          drive_write(ADDR_TABLE + 12'(4 * random_below(16)), random32());
+          wait_write_accepted(valid_edge);
+          axi_awvalid = 1'b0;
+          axi_wvalid = 1'b0;
+          wait_write_answered();
+        end
+      join
+      if (cfg_release_edge() != release_edge) fail("bench: the domain's release edge is not the planned one");
+      if (aw_fire_edge != (valid_edge > release_edge ? valid_edge : release_edge) + 4)
+        fail($sformatf("write with its valids from edge %0d accepted at %0d, release at %0d", valid_edge,
+                       aw_fire_edge, release_edge));
+      read_all_registers();
+    end
+
+    // the pin falling in each cycle around a write handshake
+    for (int step = -4; step <= 3; step++) begin
+      longint fall_edge;
+      longint reset_edge;
+      longint release_edge;
+      longint valid_edge;
+      longint expected;
+      /*verilator unroll_disable*/
+      cfg_drive_point();
+      valid_edge = core_edge + 8;
+      fall_edge = valid_edge + 2 * step + 1;
+      reset_edge = fall_edge + 3;
+      release_edge = fall_edge + 9;
+      expected = reset_edge > valid_edge + 2 ? valid_edge + 4 : release_edge + 4;
+      fork
+        pulse_cfg_reset(3, 0.2, fall_edge);
+        begin
+          wait_cfg_edge(valid_edge);
+          drive_write(ADDR_FOCUS, random32());
+          wait_write_accepted(valid_edge);
+          axi_awvalid = 1'b0;
+          axi_wvalid = 1'b0;
+        end
+      join
+      if (aw_fire_edge != expected)
+        fail($sformatf("write with its valids from edge %0d accepted at %0d, expected %0d, domain in reset from %0d",
+                       valid_edge, aw_fire_edge, expected, reset_edge));
+      core_cycles(20);
+      read_all_registers();
+    end
     report_pending_clear_checks();
   endtask
 
