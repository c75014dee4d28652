--- a/rtl/gce_pkg.sv
+++ b/rtl/gce_pkg.sv
@@ -31,6 +31,7 @@
   localparam logic [15:0] REG_SHAPE_Z = 16'h0018;
   localparam logic [15:0] REG_IN_BASE = 16'h001C;
   localparam logic [15:0] REG_OUT_BASE = 16'h0020;
+  localparam logic [15:0] REG_REMAINING = 16'h0024;
   localparam logic [15:0] REG_SHUFFLE = 16'h0100;
   localparam logic [15:0] REG_BIAS = 16'h0200;
   localparam logic [15:0] REG_SCALE = 16'h0300;
--- a/rtl/gce_top.sv
+++ b/rtl/gce_top.sv
@@ -115,6 +115,7 @@
   logic                  layer_start;
   logic                  layer_running;
   logic                  layer_done;
+  logic [20:0]           writes_left;
   logic                  relu_en;
   logic [9:0]            width;
   logic [9:0]            height;
@@ -139,6 +140,7 @@
     .access_wdata (access_wdata),
     .access_rdata (access_rdata),
     .layer_done   (layer_done),
+    .writes_left  (writes_left),
     .layer_start  (layer_start),
     .layer_running(layer_running),
     .relu_en      (relu_en),
@@ -355,6 +357,7 @@
     .out_base         (out_base),
     .voxel_count      (voxel_count),
     .layer_done       (layer_done),
+    .writes_left      (writes_left),
     .tok3_valid       (tok3_valid),
     .tok3_lane_valid  (tok3_lane_valid),
     .tok3_column      (tok3_column),
--- a/rtl/top/gce_collector.sv
+++ b/rtl/top/gce_collector.sv
@@ -14,6 +14,7 @@
   input  logic [19:0]              out_base,
   input  logic [20:0]              voxel_count,
   output logic                     layer_done,
+  output logic [20:0]              writes_left,
 
   // Token at the crossbar output register
   input  logic                     tok3_valid,
@@ -349,10 +350,14 @@
   end
 
   // Layer end
+  // The count of result writes still to come is also the REMAINING
+  // register's value: loaded when the layer starts, one less at every
+  // transfer on res_, 0 after the reset and once the layer has finished.
   logic [20:0] writes_left_q;
   logic        written;
 
   assign written = res_valid && res_ready;
+  assign writes_left = writes_left_q;
 
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
--- a/rtl/top/gce_ctrl_regs.sv
+++ b/rtl/top/gce_ctrl_regs.sv
@@ -6,7 +6,8 @@
 // division, and only then pulses layer_start. A start with a zero dimension,
 // or a volume over 2^20 voxels, finishes at once. While the engine is busy
 // every write but CTRL is ignored, so the layer keeps the settings that it
-// started with.
+// started with. REMAINING reads the collector's count of the layer's result
+// writes still to come, and ignores writes.
 module gce_ctrl_regs
   import gce_pkg::*;
 (
@@ -22,6 +23,7 @@
 
   // Layer
   input  logic                        layer_done,
+  input  logic [20:0]                 writes_left,
   output logic                        layer_start,
   output logic                        layer_running,
 
@@ -166,6 +168,7 @@
       REG_SHAPE_Z: access_rdata = {22'b0, depth};
       REG_IN_BASE: access_rdata = {12'b0, in_base};
       REG_OUT_BASE: access_rdata = {12'b0, out_base};
+      REG_REMAINING: access_rdata = {11'b0, writes_left};
       default: ;
     endcase
     for (int o = 0; o < CHANNELS; o++) begin
