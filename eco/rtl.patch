--- a/rtl/top/gce_ctrl_regs.sv
+++ b/rtl/top/gce_ctrl_regs.sv
@@ -5,9 +5,10 @@
 // shift-and-add multiplier, then the batch count ceil(V / 8L) by a restoring
 // division, and only then pulses layer_start. A start with a zero dimension,
 // or a volume over 2^20 voxels, finishes at once. While the engine is busy
-// every write but CTRL is ignored, so the layer keeps the settings that it
-// started with. REMAINING reads the collector's count of the layer's result
-// writes still to come, and ignores writes.
+// every write is ignored, so the layer keeps the settings that it started
+// with. Such a write sets DROPPED, which the next start clears. REMAINING
+// reads the collector's count of the layer's result writes still to come,
+// and ignores writes.
 module gce_ctrl_regs
   import gce_pkg::*;
 (
@@ -65,6 +66,7 @@
   state_t               state_q;
   logic                 busy_q;
   logic                 done_q;
+  logic                 dropped_q;
   logic [29:0]          work_q;
   logic [29:0]          multiplicand_q;
   logic [9:0]           multiplier_q;
@@ -173,7 +175,7 @@
     access_rdata = '0;
     case (access_addr)
       REG_ID: access_rdata = ID_VALUE;
-      REG_STATUS: access_rdata = {30'b0, done_q, busy_q};
+      REG_STATUS: access_rdata = {29'b0, dropped_q, done_q, busy_q};
       REG_CONFIG: access_rdata = {31'b0, relu_en};
       REG_SHAPE_X: access_rdata = {22'b0, width};
       REG_SHAPE_Y: access_rdata = {22'b0, height};
@@ -263,6 +265,17 @@
     end
   end
 
+  // Writes dropped while busy
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      dropped_q <= 1'b0;
+    end else if (start) begin
+      dropped_q <= 1'b0;
+    end else if (write && busy_q) begin
+      dropped_q <= 1'b1;
+    end
+  end
+
   // Arithmetic registers
   always_ff @(posedge clk) begin
     case (state_q)
