--- a/tb/gce_tb.sv
+++ b/tb/gce_tb.sv
@@ -584,8 +584,9 @@
     clk_fall();
   endtask
 
-  // Configure, then open the layer's window and write START. The weights are queued unless they already are.
-  task automatic start_layer(bit weights_queued);
+  // Configure, then open the layer's window and write START. The weights are queued unless they already are. With
+  // read_count, a read of REMAINING follows START as closely as the processor allows.
+  task automatic start_layer(bit weights_queued, bit read_count = 1'b0);
     port.configure(layer);
     sync_processor();
     layer.prepare();
@@ -596,7 +597,11 @@
     clk_fall();
     layer_abandoned = 1'b0;
     layer_active = 1'b1;
-    reg_write32(REG_CTRL, 1);
+    port.post_write(REG_CTRL, 1);
+    if (read_count)
+      port.post_expect(REMAINING_ADDRESS, expected_remaining(layer.width, layer.height, layer.depth, 0),
+                       "REMAINING in the first access after START");
+    sync_processor();
   endtask
 
   // Poll STATUS, which reads BUSY until the last result has been written and then DONE, never both or neither
@@ -729,6 +734,7 @@
       "resets_both": test_resets_both();
       "vectors": test_vectors();
       "weight_hold": test_weight_hold();
+      "remaining": test_remaining();
       default: fail_now($sformatf(" unknown test %s", test_name));
     endcase
     repeat (20) clk_fall();
--- a/tb/gce_tb_pkg.sv
+++ b/tb/gce_tb_pkg.sv
@@ -8,6 +8,8 @@
   localparam int BANKS = 12;
   localparam int BEATS_PER_BATCH = TAPS * BEATS_PER_TAP;
   localparam int BATCH_VOXELS = SLOTS * LANES;
+  localparam logic [15:0] REMAINING_ADDRESS = 16'h0024;
+  localparam int VOLUME_LIMIT = 1 << 20;
 
   function automatic int tap_dx(int tap);
     return tap % 3 - 1;
@@ -26,6 +28,15 @@
     return GROUP * ((channel / GROUP + column) % BANKS) + channel % GROUP;
   endfunction
 
+  // REMAINING after the given number of result writes of a layer started with this shape. A start with a zero
+  // dimension or a volume over 2^20 voxels starts no layer.
+  function automatic int expected_remaining(int width, int height, int depth, int writes);
+    longint volume;
+    volume = longint'(width) * height * depth;
+    if (volume == 0 || volume > VOLUME_LIMIT) return 0;
+    return int'(volume) - writes;
+  endfunction
+
   function automatic logic [7:0] requantize(int acc, logic [15:0] scale, logic [4:0] shift, bit relu);
     longint product;
     longint magnitude;
@@ -132,6 +143,9 @@
     longint first_write [];
     int results_seen;
     int current_batch;
+    // Batches whose read requests are prepared, 0 for all. A layer with a limit has no expected results, and is
+    // only run with its results held until a reset abandons it.
+    int head_batches;
     longint last_result_edge;
     longint requests_seen;
 
@@ -139,6 +153,7 @@
       width = 1;
       height = 1;
       depth = 1;
+      head_batches = 0;
     endfunction
 
     function int voxels();
@@ -309,11 +324,13 @@
       logic [20*LANES-1:0] addresses;
       int voxel;
       int source;
-      expected = new[voxels()];
+      int planned;
+      planned = head_batches > 0 && head_batches < batches() ? head_batches : batches();
+      expected = new[head_batches > 0 ? 0 : voxels()];
       foreach (expected[v]) expected[v] = expected_voxel(v);
       request_lanes.delete();
       request_addresses.delete();
-      for (int b = 0; b < batches(); b++)
+      for (int b = 0; b < planned; b++)
         for (int tap = 0; tap < TAPS; tap++)
           for (int slot = 0; slot < SLOTS; slot++) begin
             lanes = '0;
@@ -345,7 +362,7 @@
     function logic [383:0] read_word(logic [19:0] address, Rng rng);
       int index;
       index = input_index(address);
-      return index < voxels() ? input_word[index] : rng.voxel();
+      return index < voxels() && index < input_word.size() ? input_word[index] : rng.voxel();
     endfunction
 
     // Checks of an accepted read request; returns what is wrong, or an empty string
@@ -381,6 +398,7 @@
       problems = "";
       index = output_index(address);
       if (index >= voxels()) return $sformatf(" write to %h, outside the %0d voxels at %h;", address, voxels(), out_base);
+      if (index >= expected.size()) return $sformatf(" write to %h in a layer whose results must be held;", address);
       if (written[index]) return $sformatf(" voxel %0d (address %h) is written twice;", index, address);
       written[index] = 1'b1;
       results_seen++;
--- a/tb/gce_tb_tests.svh
+++ b/tb/gce_tb_tests.svh
@@ -176,7 +176,7 @@
 // Register map, accesses that meet a running layer, and starts of an empty volume
 task automatic test_registers();
   logic [15:0] unmapped [16];
-  unmapped = '{16'h0024, 16'h0028, 16'h0030, 16'h00FC, 16'h01C0, 16'h01FC, 16'h02C0, 16'h03C0,
+  unmapped = '{16'h0025, 16'h0028, 16'h0030, 16'h00FC, 16'h01C0, 16'h01FC, 16'h02C0, 16'h03C0,
                16'h04C0, 16'h0500, 16'h1010, 16'h8100, 16'hFFFC, 16'h0011, 16'h0102, 16'h0206};
   watchdog_cycles = 150000;
 
@@ -184,6 +184,7 @@
   port.post_expect(REG_ID, {24'h474345, 8'(LANES)}, "ID");
   port.post_expect(REG_CTRL, 0, "CTRL after reset");
   port.expect_reset_values("after reset");
+  port.post_expect(REMAINING_ADDRESS, 0, "REMAINING after reset");
 
   // Read-write fields and their widths
   port.post_write(REG_CONFIG, 32'hFFFF_FFFF);
@@ -214,6 +215,8 @@
   port.post_write(REG_CTRL, 32'hFFFF_FFFE);
   port.post_expect(REG_CTRL, 0, "CTRL");
   port.post_expect(REG_STATUS, 0, "STATUS after a CTRL write without START");
+  port.post_write(REMAINING_ADDRESS, 32'hFFFF_FFFF);
+  port.post_expect(REMAINING_ADDRESS, 0, "REMAINING after a write");
   for (int c = 0; c < CHANNELS; c += 23) begin
     port.post_write(REG_BIAS + 16'(4 * c), 32'hFFFF_FFFF);
     port.post_write(REG_SCALE + 16'(4 * c), 32'hFFFF_FFFF);
@@ -242,6 +245,7 @@
   port.post_write(REG_SHAPE_Z, 0);
   port.post_write(REG_CTRL, 1);
   port.post_expect(REG_STATUS, 2, "STATUS after a START with D = 0");
+  port.post_expect(REMAINING_ADDRESS, 0, "REMAINING after a START with D = 0");
   port.post_write(REG_SHAPE_Z, 2);
   port.post_write(REG_SHAPE_X, 0);
   port.post_write(REG_CTRL, 1);
@@ -257,6 +261,8 @@
   hold_results = 1'b1;
   start_layer(1'b0);
   port.post_expect(REG_STATUS, 1, "STATUS after START");
+  port.post_expect(REMAINING_ADDRESS, layer.voxels(), "REMAINING while results are held");
+  port.post_write(REMAINING_ADDRESS, 32'h5);
   port.post_write(REG_SHAPE_X, 32'h3);
   port.post_write(REG_SHAPE_Y, 32'h7);
   port.post_write(REG_SHAPE_Z, 32'h0);
@@ -275,10 +281,12 @@
   port.post_expect(REG_CONFIG, layer.relu, "CONFIG after a write while BUSY");
   port.post_expect(REG_SHUFFLE + 16'd12, layer.shuffle[3], "SHUFFLE[3] after a write while BUSY");
   port.post_expect(REG_STATUS, 1, "STATUS while results are held");
+  port.post_expect(REMAINING_ADDRESS, layer.voxels(), "REMAINING after writes while BUSY");
   sync_processor();
   hold_results = 1'b0;
   finish_layer(1'b1);
   reg_expect(REG_SHAPE_Y, layer.height, "SHAPE_Y after the layer");
+  reg_expect(REMAINING_ADDRESS, 0, "REMAINING after DONE");
 
   // A second layer on the same registers shows that the parameter writes while BUSY were dropped. START clears DONE.
   layer.draw_inputs(rng);
@@ -601,3 +609,219 @@
   layer.draw(rng, 4, 3, 2);
   run_layer(1'b1);
 endtask
+
+// REMAINING, the result writes still to come, against the writes that the bench has seen. While results are held
+// the count stands still and a read is exact. With results flowing, a read lies between the counts before the request
+// and after the acknowledge.
+function automatic void check_remaining(logic [31:0] data, int written_before, int written_after, string when);
+  int high;
+  int low;
+  high = expected_remaining(layer.width, layer.height, layer.depth, written_before);
+  low = expected_remaining(layer.width, layer.height, layer.depth, written_after);
+  $display("REMAINING %h %s, %0d to %0d of %0d results written", data, when, written_before, written_after,
+           layer.voxels());
+  if (written_before == written_after) begin
+    if (data !== 32'(high))
+      fail($sformatf(" %s: REMAINING reads %h, expected %h (%0d of %0d results written)", when, data, high,
+                     written_before, layer.voxels()));
+  end else if ($isunknown(data) || data > 32'(high) || data < 32'(low)) begin
+    fail($sformatf(" %s: REMAINING reads %h, expected %h to %h (%0d to %0d of %0d results written)", when, data, low,
+                   high, written_before, written_after, layer.voxels()));
+  end
+endfunction
+
+task automatic read_remaining(string when);
+  logic [31:0] data;
+  int written_before;
+  written_before = layer.results_seen;
+  reg_read32(REMAINING_ADDRESS, data);
+  check_remaining(data, written_before, layer.results_seen, when);
+endtask
+
+// Let results flow until the bench has seen this many, then hold them. The sink's ready for the next edge may
+// already be drawn, so one more write can follow: the wait lets it land before anything is read.
+task automatic hold_results_at(int writes);
+  hold_results = 1'b0;
+  while (layer.results_seen < writes) clk_fall();
+  hold_results = 1'b1;
+  repeat (3) clk_fall();
+  if (layer.results_seen >= layer.voxels()) fail_now($sformatf(" the layer ended before it was held at %0d writes", writes));
+endtask
+
+// A layer too large to prepare whole, with results held from the start. Only the read requests of its first
+// batches are prepared and their weights queued, which is more than the held engine can use.
+task automatic start_held_layer(int x_size, int y_size, int z_size);
+  Layer previous;
+  previous = layer;
+  layer = new();
+  layer.width = x_size;
+  layer.height = y_size;
+  layer.depth = z_size;
+  layer.in_base = rng.next();
+  layer.out_base = rng.next();
+  layer.copy_channels(previous);
+  layer.copy_weights(previous);
+  layer.head_batches = 3;
+  hold_results = 1'b1;
+  queue_weights(layer, layer.head_batches);
+  start_layer(1'b1, 1'b1);
+endtask
+
+// rst_n alone abandons the held layer, and the first access after the core domain leaves reset reads 0. With a
+// delay of 0 or more, rst_n falls that many cycles after the request of a read of REMAINING has risen. That read
+// completes once the core domain has left reset, and its data are undefined.
+task automatic abandon_by_core_reset(int delay, string when);
+  logic [31:0] data;
+  repeat (300) clk_fall();
+  read_remaining({when, ", held for 300 cycles"});
+  if (layer.requests_seen == 0 || beats_accepted == 0) fail($sformatf(" %s: the held layer made no request", when));
+  $display("held layer %0dx%0dx%0d: %0d requests, %0d beats", layer.width, layer.height, layer.depth,
+           layer.requests_seen, beats_accepted);
+  if (delay < 0) begin
+    core_reset_pulse(0.4, CORE_RESET_CYCLES);
+    while (core_in_reset) clk_fall();
+  end else begin
+    fork
+      reg_read32(REMAINING_ADDRESS, data);
+      begin
+        do clk_fall(); while (!reg_req);
+        repeat (delay) clk_fall();
+        core_reset_pulse(0.6, CORE_RESET_CYCLES);
+      end
+    join
+    $display("REMAINING %h in a read cut short by rst_n %0d cycles after its request", data, delay);
+    wait_core_out_of_reset();
+  end
+  if (!layer_abandoned) fail($sformatf(" %s: the layer ended before rst_n", when));
+  port.after_core_reset();
+  port.post_expect(REMAINING_ADDRESS, 0, {when, ", first access after rst_n"});
+  port.post_expect(REG_STATUS, 0, {when, ", STATUS after rst_n"});
+  sync_processor();
+  flush_weights();
+  hold_results = 1'b0;
+endtask
+
+// cfg_rst_n alone in mid-layer, with a read of REMAINING whose request rises one cycle after high edge k of
+// cfg_rst_n. With k = 1 the request is high at the edge where the domain leaves reset, so the read is acknowledged
+// without effect and its data are undefined; the next read must find the count. With k = 2 the request rises in
+// the first cycle after that edge and the read is performed.
+task automatic remaining_after_cfg_reset(real fraction, int high_edges, string when);
+  logic [31:0] data;
+  int written_before;
+  int written_after;
+  fork
+    cfg_reset_pulse(fraction, CFG_RESET_CYCLES);
+    begin
+      do cfg_fall(); while (!cfg_in_reset);
+      while (cfg_rst_n !== 1'b1 || cfg_high_edges < high_edges) cfg_fall();
+      written_before = layer.results_seen;
+      reg_read32(REMAINING_ADDRESS, data);
+      written_after = layer.results_seen;
+    end
+  join
+  if (!layer_active || layer_abandoned) fail($sformatf(" %s: the layer did not run on through cfg_rst_n", when));
+  if (high_edges > 1) begin
+    check_remaining(data, written_before, written_after, when);
+  end else begin
+    $display("REMAINING %h in a read acknowledged without effect after cfg_rst_n", data);
+    read_remaining({when, ", next read"});
+  end
+endtask
+
+// Every address one bit away from REMAINING reads as specified while the count is not 0
+task automatic expect_remaining_neighbours();
+  logic [15:0] address;
+  logic [31:0] expected;
+  for (int k = 0; k < 16; k++) begin
+    address = REMAINING_ADDRESS ^ (16'(1) << k);
+    if (address == REG_OUT_BASE) expected = 32'(layer.out_base);
+    else if (address[15:8] == REG_SHUFFLE[15:8]) expected = 32'(layer.shuffle[address[7:2]]);
+    else expected = 0;
+    port.post_expect(address, expected, "address one bit away from REMAINING in mid-layer");
+  end
+  sync_processor();
+endtask
+
+task automatic test_remaining();
+  watchdog_cycles = 120000;
+
+  // Idle after reset, and a write that leaves no trace
+  reg_expect(REMAINING_ADDRESS, 0, "REMAINING before the first start");
+  port.post_write(REMAINING_ADDRESS, 32'hFFFF_FFFF);
+  port.post_expect(REMAINING_ADDRESS, 0, "REMAINING after a write while idle");
+  port.post_expect(REG_OUT_BASE, 0, "OUT_BASE after a write to REMAINING");
+  port.post_expect(REG_STATUS, 0, "STATUS after a write to REMAINING");
+  sync_processor();
+
+  // A layer of 84 voxels held at several counts. START and writes to REMAINING while BUSY change nothing.
+  layer.draw(rng, 7, 4, 3);
+  hold_results = 1'b1;
+  start_layer(1'b0, 1'b1);
+  read_remaining("after START, results held");
+  hold_results_at(19);
+  read_remaining("held after some writes");
+  expect_remaining_neighbours();
+  port.post_write(REG_CTRL, 32'h1);
+  port.post_write(REMAINING_ADDRESS, 32'h0);
+  port.post_write(REMAINING_ADDRESS, 32'hFFFF_FFFF);
+  port.post_expect(REG_STATUS, 1, "STATUS after START while BUSY");
+  sync_processor();
+  read_remaining("after START and writes to REMAINING while BUSY");
+  set_backpressure(100, 60, 0, 0);
+  hold_results = 1'b0;
+  repeat (3) read_remaining("results flowing");
+  hold_results_at(layer.voxels() - 2);
+  read_remaining("held before the last writes");
+  reg_expect(REG_STATUS, 1, "STATUS before the last writes");
+  hold_results = 1'b0;
+  finish_layer(1'b1);
+  reg_expect(REMAINING_ADDRESS, 0, "REMAINING after DONE");
+  set_backpressure(100, 100, 0, 0);
+
+  // Every count bit below bit 20 set (615 x 155 x 11 = 0xFFFFF), then bit 20 alone (512 x 512 x 4 = 2^20, the
+  // largest volume), each abandoned by rst_n
+  start_held_layer(615, 155, 11);
+  read_remaining("0xFFFFF voxels, after START");
+  abandon_by_core_reset(-1, "0xFFFFF voxels");
+  start_held_layer(512, 512, 4);
+  read_remaining("2^20 voxels, after START");
+  abandon_by_core_reset(12, "2^20 voxels, a read in flight");
+
+  // Starts that run no layer: a zero dimension, and a volume over 2^20 voxels
+  port.write_changed(REG_SHAPE_X, 0);
+  port.post_write(REG_CTRL, 32'h1);
+  port.post_expect(REG_STATUS, 2, "STATUS after a START with W = 0");
+  port.post_expect(REMAINING_ADDRESS, 0, "REMAINING after a START with W = 0");
+  port.write_changed(REG_SHAPE_X, 9);
+  port.write_changed(REG_SHAPE_Y, 0);
+  port.post_write(REG_CTRL, 32'h1);
+  port.post_expect(REMAINING_ADDRESS, 0, "REMAINING after a START with H = 0");
+  port.write_changed(REG_SHAPE_Y, 9);
+  port.write_changed(REG_SHAPE_Z, 0);
+  port.post_write(REG_CTRL, 32'h1);
+  port.post_expect(REMAINING_ADDRESS, 0, "REMAINING after a START with D = 0");
+  port.write_changed(REG_SHAPE_X, 1023);
+  port.write_changed(REG_SHAPE_Y, 1023);
+  port.write_changed(REG_SHAPE_Z, 2);
+  port.post_write(REG_CTRL, 32'h1);
+  port.post_expect(REMAINING_ADDRESS, 0, "REMAINING after a START over 2^20 voxels");
+  port.post_expect(REG_STATUS, 2, "STATUS after a START over 2^20 voxels");
+  sync_processor();
+
+  // cfg_rst_n alone, with results held and then flowing: the layer runs on and its count with it
+  layer = new();
+  layer.draw(rng, 6, 3, 2);
+  hold_results = 1'b1;
+  start_layer(1'b0, 1'b1);
+  read_remaining("after START following rst_n");
+  hold_results_at(7);
+  remaining_after_cfg_reset(0.5, 1, "cfg_rst_n, request high as it ends, results held");
+  hold_results_at(12);
+  remaining_after_cfg_reset(0.3, 2, "first access after cfg_rst_n, results held");
+  read_remaining("held after cfg_rst_n");
+  set_backpressure(100, 50, 0, 0);
+  hold_results = 1'b0;
+  remaining_after_cfg_reset(0.7, 2, "first access after cfg_rst_n, results flowing");
+  finish_layer(1'b1);
+  reg_expect(REMAINING_ADDRESS, 0, "REMAINING after DONE following cfg_rst_n");
+endtask
