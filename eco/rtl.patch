--- a/rtl/dof_regs.sv
+++ b/rtl/dof_regs.sv
@@ -37,6 +37,7 @@
 
   logic        done_seen;
   logic        pending;
+  logic        write_ready;
   logic        write_accept;
   logic        control_selected;
   logic [2:0]  scalar_selected;
@@ -71,11 +72,22 @@
     end
   end
 
-  // write decode
-  assign write_accept = axi_awvalid & axi_wvalid & ~write_response & cfg_reset_n;
-  assign axi_awready = write_accept;
-  assign axi_wready = write_accept;
+  // write handshake
+  // The readies come from a register, so that no path runs from an input of the interface to an output. They are
+  // gated by the synchronized reset because the register clears only one edge after the domain enters reset.
+  always_ff @(posedge cfg_clk) begin
+    if (!cfg_reset_n) begin
+      write_ready <= 1'b0;
+    end else begin
+      write_ready <= axi_awvalid & axi_wvalid & ~write_response & ~write_ready;
+    end
+  end
 
+  assign axi_awready = write_ready & cfg_reset_n;
+  assign axi_wready = write_ready & cfg_reset_n;
+  assign write_accept = axi_awvalid & axi_wvalid & write_ready & cfg_reset_n;
+
+  // write decode
   assign control_selected = axi_awaddr == CONTROL_ADDRESS;
   assign scalar_selected[0] = axi_awaddr == FOCUS_ADDRESS;
   assign scalar_selected[1] = axi_awaddr == GAIN_ADDRESS;
