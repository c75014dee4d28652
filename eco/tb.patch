--- a/tb/gce_tb.sv
+++ b/tb/gce_tb.sv
@@ -128,6 +128,7 @@
   realtime last_cfg_rise = 0;
   bit layer_active = 1'b0;
   bit layer_abandoned = 1'b0;
+  bit dropped_expected = 1'b0;
 
   // ---------------------------------------------------------------------------------------------------------------
   // Verdict
@@ -135,6 +136,7 @@
   int errors = 0;
   string test_name;
   longint watchdog_cycles = 200000;
+  longint test_start_edge = 0;
 
   function automatic void fail(string message);
     errors++;
@@ -156,7 +158,8 @@
     wait (clocks_set);
     forever begin
       #(clk_period * 1000);
-      if (edge_count > watchdog_cycles) fail_now($sformatf(" watchdog: no verdict after %0d clk cycles", edge_count));
+      if (edge_count - test_start_edge > watchdog_cycles)
+        fail_now($sformatf(" watchdog: no verdict after %0d clk cycles", edge_count - test_start_edge));
     end
   end
 
@@ -168,6 +171,7 @@
         core_in_reset = 1'b1;
         core_reset_seen = 1'b1;
         core_enter_edge = edge_count;
+        dropped_expected = 1'b0;
         if (layer_active) begin
           layer_active = 1'b0;
           layer_abandoned = 1'b1;
@@ -528,9 +532,7 @@
     cfg_rst_n = 1'b1;
   endtask
 
-  // Both resets fall together, clear of both clocks' rising edges, and each rises after its own minimum length or
-  // both after the longer one
-  task automatic both_resets_pulse(bit rise_together);
+  task automatic wait_clear_of_rising_edges();
     realtime to_clk;
     realtime to_cfg;
     forever begin
@@ -539,6 +541,12 @@
       if (to_clk > 0.05 && to_clk < clk_period - 0.05 && to_cfg > 0.05 && to_cfg < CFG_PERIOD - 0.05) break;
       #(0.01);
     end
+  endtask
+
+  // Both resets fall together, clear of both clocks' rising edges, and each rises after its own minimum length or
+  // both after the longer one
+  task automatic both_resets_pulse(bit rise_together);
+    wait_clear_of_rising_edges();
     rst_n = 1'b0;
     cfg_rst_n = 1'b0;
     fork
@@ -584,9 +592,10 @@
     clk_fall();
   endtask
 
-  // Configure, then open the layer's window and write START. The weights are queued unless they already are. With
-  // read_count, a read of REMAINING follows START as closely as the processor allows.
-  task automatic start_layer(bit weights_queued, bit read_count = 1'b0);
+  // Configure, then open the layer's window and post START, which is taken because the engine is idle, so it clears
+  // DROPPED. The weights are queued unless they already are. An access posted next follows START as closely as the
+  // processor allows.
+  task automatic begin_layer(bit weights_queued);
     port.configure(layer);
     sync_processor();
     layer.prepare();
@@ -597,14 +606,21 @@
     clk_fall();
     layer_abandoned = 1'b0;
     layer_active = 1'b1;
+    dropped_expected = 1'b0;
     port.post_write(REG_CTRL, 1);
+  endtask
+
+  // With read_count, a read of REMAINING follows START
+  task automatic start_layer(bit weights_queued, bit read_count = 1'b0);
+    begin_layer(weights_queued);
     if (read_count)
       port.post_expect(REMAINING_ADDRESS, expected_remaining(layer.width, layer.height, layer.depth, 0),
                        "REMAINING in the first access after START");
     sync_processor();
   endtask
 
-  // Poll STATUS, which reads BUSY until the last result has been written and then DONE, never both or neither
+  // Poll STATUS, which reads BUSY until the last result has been written and then DONE, never both or neither.
+  // DROPPED holds through the poll, since reads leave it as it is.
   task automatic finish_layer(bit poll);
     logic [31:0] status;
     longint start_edge;
@@ -622,8 +638,15 @@
                            layer.width, layer.height, layer.depth, timeout, layer.results_seen, layer.voxels(),
                            beats_accepted, beats_expected, layer.request_lanes.size()));
       reg_read32(REG_STATUS, status);
-      if (status == 32'h2) break;
-      if (status != 32'h1) fail($sformatf(" STATUS reads %h during a layer", status));
+      if (status[1:0] === 2'b10) begin
+        if (status !== status_value(1'b0, 1'b1, dropped_expected))
+          fail($sformatf(" STATUS reads %h once the layer is done, expected %h", status,
+                         status_value(1'b0, 1'b1, dropped_expected)));
+        break;
+      end
+      if (status !== status_value(1'b1, 1'b0, dropped_expected))
+        fail($sformatf(" STATUS reads %h during a layer, expected %h or %h", status,
+                       status_value(1'b1, 1'b0, dropped_expected), status_value(1'b0, 1'b1, dropped_expected)));
       if (layer.complete()) late_reads++;
       if (late_reads > 4) fail_now(" STATUS still reads BUSY after the last result was written");
     end
@@ -712,31 +735,63 @@
 
   `include "gce_tb_tests.svh"
 
+  // Each test's numbers depend on its own name, so that it draws the same in a run of several tests
+  function automatic longint test_seed(string name, int seed);
+    return seed * 1000 + name.len() * 7 + int'(name[0]) + int'(name[name.len() - 1]) * 131;
+  endfunction
+
+  // +test= names one test or several, separated by commas. Each test starts from power-up with the numbers of a run of
+  // its own; only the phase of cfg_clk differs.
   initial begin
+    string tests [$];
     int seed;
+    int from;
+    longint number;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     $timeformat(-9, 3, " ns", 0);
-    rng = new(seed * 1000 + test_name.len() * 7 + int'(test_name[0]) + int'(test_name[test_name.len() - 1]) * 131);
+    from = 0;
+    for (int k = 0; k <= test_name.len(); k++)
+      if (k == test_name.len() || test_name[k] == ",") begin
+        tests.push_back(test_name.substr(from, k - 1));
+        from = k + 1;
+      end
+    // Seeds go through a variable: Verilator 5.046 passes 0 for a function call among the arguments of new.
+    number = test_seed(tests[0], seed);
+    rng = new(number);
     cfg_phase = 0.05 + (rng.next() % 4900) / 1000.0;
     phase_set = 1'b1;
     wait (clocks_set);
     $display("test %s, seed %0d, clk period %0.3f ns, cfg_clk phase %0.3f ns", test_name, seed, clk_period, cfg_phase);
-    power_up(test_name == "resets_both");
-    case (test_name)
-      "workload": test_workload();
-      "random": test_random();
-      "review": test_review();
-      "requant": test_requant();
-      "registers": test_registers();
-      "reset_core": test_reset_core();
-      "reset_cfg": test_reset_cfg();
-      "resets_both": test_resets_both();
-      "vectors": test_vectors();
-      "weight_hold": test_weight_hold();
-      "remaining": test_remaining();
-      default: fail_now($sformatf(" unknown test %s", test_name));
-    endcase
+    foreach (tests[n]) begin
+      if (n > 0) begin
+        sync_processor();
+        flush_weights();
+        repeat (20) clk_fall();
+        number = test_seed(tests[n], seed);
+        rng = new(number);
+        void'(rng.next());
+        test_start_edge = edge_count;
+        $display("test %s", tests[n]);
+        wait_clear_of_rising_edges();
+      end
+      power_up(tests[n] == "resets_both");
+      case (tests[n])
+        "workload": test_workload();
+        "random": test_random();
+        "review": test_review();
+        "requant": test_requant();
+        "registers": test_registers();
+        "reset_core": test_reset_core();
+        "reset_cfg": test_reset_cfg();
+        "resets_both": test_resets_both();
+        "vectors": test_vectors();
+        "weight_hold": test_weight_hold();
+        "remaining": test_remaining();
+        "dropped": test_dropped();
+        default: fail_now($sformatf(" unknown test %s", tests[n]));
+      endcase
+    end
     repeat (20) clk_fall();
     $display("%s: %0d register accesses, %0d clk cycles", test_name, access_count, edge_count);
     if (errors != 0) begin
--- a/tb/gce_tb_pkg.sv
+++ b/tb/gce_tb_pkg.sv
@@ -37,6 +37,11 @@
     return int'(volume) - writes;
   endfunction
 
+  // STATUS from its three bits
+  function automatic logic [31:0] status_value(bit busy, bit done, bit dropped);
+    return {29'b0, dropped, done, busy};
+  endfunction
+
   function automatic logic [7:0] requantize(int acc, logic [15:0] scale, logic [4:0] shift, bit relu);
     longint product;
     longint magnitude;
--- a/tb/gce_tb_tests.svh
+++ b/tb/gce_tb_tests.svh
@@ -256,11 +256,11 @@
   flush_weights();
   port.image.delete();
 
-  // Writes while BUSY have no effect, and the layer keeps its settings. Held results keep the layer busy.
+  // Writes while BUSY have no effect but DROPPED, and the layer keeps its settings. Held results keep the layer busy.
   layer.draw(rng, 4, 3, 2);
   hold_results = 1'b1;
   start_layer(1'b0);
-  port.post_expect(REG_STATUS, 1, "STATUS after START");
+  port.post_expect(REG_STATUS, status_value(1'b1, 1'b0, 1'b0), "STATUS after START");
   port.post_expect(REMAINING_ADDRESS, layer.voxels(), "REMAINING while results are held");
   port.post_write(REMAINING_ADDRESS, 32'h5);
   port.post_write(REG_SHAPE_X, 32'h3);
@@ -280,19 +280,21 @@
   port.post_expect(REG_OUT_BASE, layer.out_base, "OUT_BASE after a write while BUSY");
   port.post_expect(REG_CONFIG, layer.relu, "CONFIG after a write while BUSY");
   port.post_expect(REG_SHUFFLE + 16'd12, layer.shuffle[3], "SHUFFLE[3] after a write while BUSY");
-  port.post_expect(REG_STATUS, 1, "STATUS while results are held");
+  port.post_expect(REG_STATUS, status_value(1'b1, 1'b0, 1'b1), "STATUS while results are held");
   port.post_expect(REMAINING_ADDRESS, layer.voxels(), "REMAINING after writes while BUSY");
   sync_processor();
+  dropped_expected = 1'b1;
   hold_results = 1'b0;
   finish_layer(1'b1);
   reg_expect(REG_SHAPE_Y, layer.height, "SHAPE_Y after the layer");
   reg_expect(REMAINING_ADDRESS, 0, "REMAINING after DONE");
 
-  // A second layer on the same registers shows that the parameter writes while BUSY were dropped. START clears DONE.
+  // A second layer on the same registers shows that the parameter writes while BUSY were dropped. START clears DONE
+  // and DROPPED.
   layer.draw_inputs(rng);
   hold_results = 1'b1;
   start_layer(1'b0);
-  reg_expect(REG_STATUS, 1, "STATUS after a START that follows DONE");
+  reg_expect(REG_STATUS, status_value(1'b1, 1'b0, 1'b0), "STATUS after a START that follows DONE");
   hold_results = 1'b0;
   finish_layer(1'b1);
 endtask
@@ -764,15 +766,16 @@
   port.post_write(REG_CTRL, 32'h1);
   port.post_write(REMAINING_ADDRESS, 32'h0);
   port.post_write(REMAINING_ADDRESS, 32'hFFFF_FFFF);
-  port.post_expect(REG_STATUS, 1, "STATUS after START while BUSY");
+  port.post_expect(REG_STATUS, status_value(1'b1, 1'b0, 1'b1), "STATUS after START while BUSY");
   sync_processor();
+  dropped_expected = 1'b1;
   read_remaining("after START and writes to REMAINING while BUSY");
   set_backpressure(100, 60, 0, 0);
   hold_results = 1'b0;
   repeat (3) read_remaining("results flowing");
   hold_results_at(layer.voxels() - 2);
   read_remaining("held before the last writes");
-  reg_expect(REG_STATUS, 1, "STATUS before the last writes");
+  reg_expect(REG_STATUS, status_value(1'b1, 1'b0, 1'b1), "STATUS before the last writes");
   hold_results = 1'b0;
   finish_layer(1'b1);
   reg_expect(REMAINING_ADDRESS, 0, "REMAINING after DONE");
@@ -825,3 +828,431 @@
   finish_layer(1'b1);
   reg_expect(REMAINING_ADDRESS, 0, "REMAINING after DONE following cfg_rst_n");
 endtask
+
+// DROPPED: a write of each kind while BUSY, the starts that clear it, accesses at the edge where a layer finishes,
+// and each reset alone in mid-layer. Most layers here have one voxel, held at its result while BUSY is needed.
+
+// The value that a write while BUSY must leave in a read-write register of the running layer
+function automatic logic [31:0] setting_of(logic [15:0] address);
+  case (address)
+    REG_CONFIG: return 32'(layer.relu);
+    REG_SHAPE_X: return layer.width;
+    REG_SHAPE_Y: return layer.height;
+    REG_SHAPE_Z: return layer.depth;
+    REG_IN_BASE: return 32'(layer.in_base);
+    REG_OUT_BASE: return 32'(layer.out_base);
+    default: return 32'(layer.shuffle[address[7:2]]);
+  endcase
+endfunction
+
+function automatic bit read_write_setting(logic [15:0] address);
+  if (address[1:0] != 2'b00) return 1'b0;
+  if (address >= REG_CONFIG && address <= REG_OUT_BASE) return 1'b1;
+  return address[15:8] == REG_SHUFFLE[15:8] && int'(address[7:2]) < CHANNELS;
+endfunction
+
+// A held layer takes one write while BUSY, which must set DROPPED and change nothing else. Right after START the
+// write is the first access that the processor can make; otherwise a read first shows that START cleared DROPPED.
+// The layer then finishes with DONE and DROPPED set.
+task automatic write_while_busy(logic [15:0] address, logic [31:0] data, string what, bit right_after_start);
+  hold_results = 1'b1;
+  begin_layer(1'b0);
+  if (!right_after_start)
+    port.post_expect(REG_STATUS, status_value(1'b1, 1'b0, 1'b0), {"STATUS after START, before a write to ", what});
+  port.post_write(address, data);
+  port.post_expect(REG_STATUS, status_value(1'b1, 1'b0, 1'b1), {"STATUS after a write to ", what, " while BUSY"});
+  if (read_write_setting(address)) port.post_expect(address, setting_of(address), {what, " after a write while BUSY"});
+  sync_processor();
+  dropped_expected = 1'b1;
+  hold_results = 1'b0;
+  finish_layer(1'b1);
+endtask
+
+// A start that runs no layer, with DROPPED set before it. An idle write of the shape leaves DROPPED as it is, the
+// start clears it and sets DONE, and a write right behind the start is taken.
+task automatic start_without_layer(int width, int height, int depth, string what);
+  logic [19:0] base;
+  write_while_busy(REMAINING_ADDRESS, 32'h0, {"REMAINING before a start ", what}, 1'b0);
+  port.write_changed(REG_SHAPE_X, width);
+  port.write_changed(REG_SHAPE_Y, height);
+  port.write_changed(REG_SHAPE_Z, depth);
+  port.post_expect(REG_STATUS, status_value(1'b0, 1'b1, 1'b1), {"STATUS after idle writes of the shape ", what});
+  base = 20'(rng.next());
+  port.post_write(REG_CTRL, 32'h1);
+  port.post_write(REG_IN_BASE, 32'(base));
+  port.post_expect(REG_STATUS, status_value(1'b0, 1'b1, 1'b0), {"STATUS after a start ", what});
+  port.post_expect(REG_IN_BASE, 32'(base), {"IN_BASE written right after a start ", what});
+  port.image[REG_IN_BASE] = 32'(base);
+  sync_processor();
+  dropped_expected = 1'b0;
+endtask
+
+// Phase of clk, as a fraction of its period after a rising edge, at which aimed requests rise. It keeps the
+// cfg_clk edges of a request's first four cycles as far as can be from clk rising edges, so that every aimed
+// request reaches the core domain after the same number of clk edges.
+real aim_phase = 0.0;
+
+function automatic real clk_phase(realtime when);
+  real cycles;
+  cycles = (when - last_clk_rise) / clk_period;
+  return cycles - $floor(cycles);
+endfunction
+
+function automatic real quiet_request_phase();
+  real best;
+  real best_margin;
+  real phase;
+  real margin;
+  real edge_phase;
+  best = 0.0;
+  best_margin = -1.0;
+  for (int step = 0; step < 1000; step++) begin
+    phase = step / 1000.0;
+    margin = 0.5;
+    for (int k = 0; k < 8; k++) begin
+      edge_phase = phase + k * (CFG_PERIOD / 2.0) / clk_period;
+      edge_phase = edge_phase - $floor(edge_phase);
+      if (edge_phase < margin) margin = edge_phase;
+      if (1.0 - edge_phase < margin) margin = 1.0 - edge_phase;
+    end
+    if (margin > best_margin) begin
+      best_margin = margin;
+      best = phase;
+    end
+  end
+  return best;
+endfunction
+
+// With the processor idle, wait for the cfg_clk falling edge at which a posted access has its request rise at the
+// aimed phase, one cfg_clk period later
+task automatic wait_aimed_phase();
+  real offset;
+  do begin
+    cfg_fall();
+    offset = clk_phase($realtime + CFG_PERIOD) - aim_phase;
+  end while (offset < -0.02 || offset > 0.02);
+endtask
+
+function automatic void check_aimed(string what);
+  real offset;
+  offset = clk_phase(request_rise_time) - aim_phase;
+  if (offset < -0.021 || offset > 0.021)
+    fail_now($sformatf(" %s: the request rose at phase %0.3f of clk, aimed at %0.3f", what, clk_phase(request_rise_time),
+                       aim_phase));
+endfunction
+
+// One access at the end of a held one-voxel layer: a read of STATUS with DROPPED set, or a write of SHAPE_X with
+// DROPPED clear. The layer's only result is released at the clk falling edge release_cycles after the request rose,
+// so that the later the release, the earlier the access against the edge where BUSY falls. busy_seen tells whether
+// the access was performed while BUSY read 1: the read returns the old STATUS, or the write is dropped.
+task automatic access_at_finish(bit write, int release_cycles, output bit busy_seen);
+  logic [31:0] data;
+  logic [31:0] value;
+  string what;
+  hold_results = 1'b1;
+  begin_layer(1'b0);
+  if (!write) port.post_write(REMAINING_ADDRESS, 32'h0);
+  sync_processor();
+  dropped_expected = !write;
+  while (res_valid !== 1'b1) clk_fall();
+
+  value = 32'h100 + 32'(release_cycles);
+  if (write) what = $sformatf("write of SHAPE_X with the result released %0d cycles after its request", release_cycles);
+  else what = $sformatf("read of STATUS with the result released %0d cycles after its request", release_cycles);
+  wait_aimed_phase();
+  fork
+    if (write) reg_write32(REG_SHAPE_X, value);
+    else reg_read32(REG_STATUS, data);
+    begin
+      do clk_fall(); while (reg_req !== 1'b1);
+      repeat (release_cycles) clk_fall();
+      hold_results = 1'b0;
+    end
+  join
+  check_aimed(what);
+  while (!layer.complete()) clk_fall();
+
+  busy_seen = 1'b0;
+  if (write) begin
+    reg_read32(REG_SHAPE_X, data);
+    if (data === 32'(layer.width)) busy_seen = 1'b1;
+    else if (data !== value) fail($sformatf(" %s: SHAPE_X reads %h, expected %h or %h", what, data, value, layer.width));
+    port.image[REG_SHAPE_X] = data;
+    dropped_expected = busy_seen;
+    reg_expect(REG_STATUS, status_value(1'b0, 1'b1, busy_seen), {"STATUS after a ", what});
+  end else begin
+    if (data === status_value(1'b1, 1'b0, 1'b1)) busy_seen = 1'b1;
+    else if (data !== status_value(1'b0, 1'b1, 1'b1))
+      fail($sformatf(" %s: STATUS reads %h, expected %h or %h", what, data, status_value(1'b1, 1'b0, 1'b1),
+                     status_value(1'b0, 1'b1, 1'b1)));
+  end
+  $display("%s: BUSY %0d, last result at edge %0d", what, busy_seen, layer.last_result_edge);
+  finish_layer(1'b1);
+endtask
+
+task automatic expect_busy_seen(bit write, int release_cycles, bit expected);
+  bit busy_seen;
+  access_at_finish(write, release_cycles, busy_seen);
+  if (busy_seen != expected)
+    fail($sformatf(" an access (write %0d) with the result released %0d cycles after its request saw BUSY at %0d",
+                   write, release_cycles, busy_seen));
+endtask
+
+// A layer whose results are held until rst_n abandons it, started with the settings as they stand after rst_n
+task automatic start_abandoned_layer();
+  layer = new();
+  layer.in_base = 0;
+  layer.out_base = 0;
+  layer.head_batches = 1;
+  layer.draw_weights(rng);
+  layer.prepare();
+  beats_accepted = 0;
+  beats_expected = BEATS_PER_BATCH;
+  first_ready_edge = -1;
+  queue_weights(layer, 1);
+  hold_results = 1'b1;
+  clk_fall();
+  layer_abandoned = 1'b0;
+  layer_active = 1'b1;
+  dropped_expected = 1'b0;
+  reg_write32(REG_CTRL, 32'h1);
+endtask
+
+task automatic abandon_layer(string when);
+  core_reset_pulse(0.4, CORE_RESET_CYCLES);
+  while (core_in_reset) clk_fall();
+  if (!layer_abandoned) fail($sformatf(" %s: the layer ended before rst_n", when));
+  port.after_core_reset();
+  reg_expect(REG_STATUS, 0, {"STATUS in the first access after rst_n ", when});
+  flush_weights();
+  hold_results = 1'b0;
+endtask
+
+// rst_n alone `delay` clk cycles after the request of a write while BUSY has risen. Whether the write is performed
+// before the core domain enters reset, in the cycle that ends at that edge, or not at all, DROPPED reads 0 after.
+task automatic core_reset_during_dropped_write(int delay);
+  string what;
+  what = $sformatf("rst_n %0d cycles into a write while BUSY", delay);
+  start_abandoned_layer();
+  wait_aimed_phase();
+  fork
+    reg_write32(REG_SHAPE_X, 32'h2AA);
+    begin
+      do clk_fall(); while (reg_req !== 1'b1);
+      repeat (delay) clk_fall();
+      core_reset_pulse(0.5, CORE_RESET_CYCLES);
+    end
+  join
+  check_aimed(what);
+  wait_core_out_of_reset();
+  if (!layer_abandoned) fail($sformatf(" %s: the layer ended before rst_n", what));
+  port.after_core_reset();
+  port.post_expect(REG_STATUS, 0, {"STATUS after ", what});
+  port.post_expect(REG_SHAPE_X, 1, {"SHAPE_X after ", what});
+  sync_processor();
+  flush_weights();
+  hold_results = 1'b0;
+endtask
+
+// cfg_rst_n alone at a cfg_clk cycle of a write while BUSY. The core domain performs that write whole or not at
+// all, so DROPPED is set exactly when it was performed: it must be if the write was acknowledged before the reset,
+// and must not be if its request rose while the configuration domain was in reset. The layer runs on.
+task automatic cfg_reset_during_dropped_write(int delay, real fraction);
+  logic [31:0] status;
+  bit acknowledged_before;
+  bit raised_in_reset;
+  string what;
+  what = $sformatf("cfg_rst_n %0d cycles into a write while BUSY", delay);
+  hold_results = 1'b1;
+  start_layer(1'b0);
+  fork
+    begin
+      repeat (delay < 0 ? -delay : 0) cfg_fall();
+      reg_write32(REG_SHAPE_Y, 32'h2C3);
+    end
+    begin
+      if (delay >= 0) begin
+        do cfg_fall(); while (!reg_req);
+        repeat (delay) cfg_fall();
+      end
+      cfg_reset_pulse(fraction, CFG_RESET_CYCLES);
+    end
+  join
+  wait_cfg_out_of_reset();
+  acknowledged_before = ack_seen_time < cfg_enter_time;
+  raised_in_reset = request_rise_time > cfg_enter_time && request_rise_time < cfg_leave_time;
+  reg_read32(REG_STATUS, status);
+  if (!layer_active || layer_abandoned) fail($sformatf(" %s: the layer did not run on", what));
+  if (status !== status_value(1'b1, 1'b0, 1'b0) && status !== status_value(1'b1, 1'b0, 1'b1))
+    fail($sformatf(" %s: STATUS reads %h, expected %h or %h", what, status, status_value(1'b1, 1'b0, 1'b0),
+                   status_value(1'b1, 1'b0, 1'b1)));
+  else if (acknowledged_before && status[2] !== 1'b1)
+    fail($sformatf(" %s: the write was acknowledged before the reset, but DROPPED is clear", what));
+  else if (raised_in_reset && status[2] !== 1'b0)
+    fail($sformatf(" %s: the request rose in reset, but DROPPED is set", what));
+  reg_expect(REG_SHAPE_Y, setting_of(REG_SHAPE_Y), {"SHAPE_Y after ", what});
+  dropped_expected = status[2];
+  hold_results = 1'b0;
+  finish_layer(1'b1);
+endtask
+
+// A write while BUSY whose request is high at the edge where the configuration domain leaves reset (high edge 1)
+// is acknowledged without effect and leaves DROPPED clear; one that rises just after (high edge 2) is performed.
+task automatic cfg_reset_before_dropped_write(int high_edges);
+  hold_results = 1'b1;
+  start_layer(1'b0);
+  fork
+    cfg_reset_pulse(0.5, CFG_RESET_CYCLES);
+    begin
+      do cfg_fall(); while (!cfg_in_reset);
+      while (cfg_rst_n !== 1'b1 || cfg_high_edges < high_edges) cfg_fall();
+      reg_write32(REG_SHAPE_Y, 32'h2C3);
+    end
+  join
+  dropped_expected = high_edges > 1;
+  reg_expect(REG_STATUS, status_value(1'b1, 1'b0, dropped_expected),
+             $sformatf("STATUS after a write while BUSY that rose after high edge %0d of cfg_rst_n", high_edges));
+  hold_results = 1'b0;
+  finish_layer(1'b1);
+endtask
+
+// Every address one bit away from STATUS reads as after rst_n while DROPPED is set
+task automatic expect_status_neighbours();
+  logic [15:0] address;
+  logic [31:0] expected;
+  for (int k = 0; k < 16; k++) begin
+    address = REG_STATUS ^ (16'(1) << k);
+    if (address == REG_ID) expected = {24'h474345, 8'(LANES)};
+    else if (address == REG_SHAPE_Z) expected = 1;
+    else if (address[15:8] == REG_SHUFFLE[15:8]) expected = 32'(address[7:2]);
+    else expected = 0;
+    port.post_expect(address, expected, "address one bit away from STATUS while DROPPED is set");
+  end
+  sync_processor();
+endtask
+
+task automatic test_dropped();
+  int channel;
+  int handshake;
+  int low;
+  int high;
+  int busy_edge;
+  bit busy_seen;
+  longint start_edge;
+  logic [31:0] data;
+  watchdog_cycles = 150000;
+  aim_phase = quiet_request_phase();
+
+  // Idle after reset: no write sets it
+  port.post_expect(REG_STATUS, 0, "STATUS after reset");
+  port.post_write(REG_CTRL, 32'hFFFF_FFFE);
+  port.post_write(REG_STATUS, 32'hFFFF_FFFF);
+  port.post_write(REG_ID, 32'h0);
+  port.post_write(REMAINING_ADDRESS, 32'hFFFF_FFFF);
+  port.post_write(16'h8100, 32'hFFFF_FFFF);
+  port.post_write(REG_SHUFFLE + 16'd4, 32'h1);
+  port.post_expect(REG_STATUS, 0, "STATUS after writes while idle");
+  sync_processor();
+
+  // One voxel, configured once. A write to each kind of register while BUSY.
+  layer.draw(rng, 1, 1, 1);
+  channel = 0;
+  while (channel < CHANNELS - 1 && (layer.scale[channel] < 64 || layer.shift[channel] > 22)) channel++;
+  write_while_busy(REG_CONFIG, {31'h0, !layer.relu}, "CONFIG", 1'b0);
+  write_while_busy(REG_SHAPE_X, 32'h3, "SHAPE_X", 1'b0);
+  write_while_busy(REG_SHAPE_Y, 32'h7, "SHAPE_Y", 1'b0);
+  write_while_busy(REG_SHAPE_Z, 32'h0, "SHAPE_Z", 1'b0);
+  write_while_busy(REG_IN_BASE, {12'h0, ~layer.in_base}, "IN_BASE", 1'b1);
+  write_while_busy(REG_OUT_BASE, {12'h0, ~layer.out_base}, "OUT_BASE", 1'b0);
+  write_while_busy(REG_CTRL, 32'h1, "CTRL with START at 1", 1'b1);
+  write_while_busy(REG_CTRL, 32'h1, "CTRL with START at 1", 1'b0);
+  write_while_busy(REG_CTRL, 32'hFFFF_FFFE, "CTRL with START at 0", 1'b0);
+  write_while_busy(REG_ID, 32'h0, "ID", 1'b0);
+  write_while_busy(REG_STATUS, 32'h0, "STATUS", 1'b0);
+  write_while_busy(REMAINING_ADDRESS, 32'hFFFF_FFFF, "REMAINING", 1'b0);
+  write_while_busy(REG_SHUFFLE + 16'd12, {26'h0, ~layer.shuffle[3]}, "SHUFFLE[3]", 1'b0);
+  write_while_busy(REG_BIAS + 16'(4 * channel), {12'h0, ~layer.bias[channel]}, "BIAS", 1'b1);
+  write_while_busy(REG_SCALE + 16'(4 * channel), {16'h0, ~layer.scale[channel]}, "SCALE", 1'b0);
+  write_while_busy(REG_SHIFT + 16'(4 * channel), {27'h0, ~layer.shift[channel]}, "SHIFT", 1'b0);
+  write_while_busy(16'h0028, 32'hFFFF_FFFF, "unnamed address 0028", 1'b0);
+  write_while_busy(16'h00FC, 32'hFFFF_FFFF, "unnamed address 00FC", 1'b0);
+  write_while_busy(16'h000A, 32'hFFFF_FFFF, "unnamed address 000A", 1'b0);
+  write_while_busy(16'h0500, 32'hFFFF_FFFF, "unnamed address 0500", 1'b0);
+  write_while_busy(16'h8100, 32'hFFFF_FFFF, "unnamed address 8100", 1'b1);
+  write_while_busy(16'hFFFC, 32'hFFFF_FFFF, "unnamed address FFFC", 1'b0);
+
+  // Idle accesses leave it set: reads, a CTRL write with START at 0, writing 0 to STATUS, settings
+  port.post_expect(REG_STATUS, status_value(1'b0, 1'b1, 1'b1), "STATUS read again after the layer");
+  port.post_write(REG_CTRL, 32'h0);
+  port.post_expect(REG_STATUS, status_value(1'b0, 1'b1, 1'b1), "STATUS after a CTRL write with START at 0 while idle");
+  port.post_write(REG_STATUS, 32'h0);
+  port.post_expect(REG_STATUS, status_value(1'b0, 1'b1, 1'b1), "STATUS after writing 0 to STATUS while idle");
+  port.post_write(REG_CONFIG, 32'(layer.relu));
+  port.post_write(16'h0028, 32'h0);
+  port.post_expect(REG_STATUS, status_value(1'b0, 1'b1, 1'b1), "STATUS after idle writes of settings");
+  sync_processor();
+
+  // Starts that run no layer clear it too
+  start_without_layer(0, 1, 1, "with W = 0");
+  start_without_layer(1, 0, 1, "with H = 0");
+  start_without_layer(1, 1, 0, "with D = 0");
+  start_without_layer(1023, 1023, 2, "over 2^20 voxels");
+
+  // The edge where BUSY falls. A read of STATUS with the result released at once sees the layer finished, one
+  // released after a whole access sees it busy, and the first release in between at which it sees BUSY puts the
+  // read in the cycle that ends at that edge. Reads and writes cross the register port alike, so a write with that
+  // release is performed in that cycle too and must be dropped. One cycle less, it is performed a cycle later and
+  // must be taken.
+  start_edge = edge_count;
+  reg_read32(REG_ID, data);
+  handshake = int'(edge_count - start_edge);
+  expect_busy_seen(1'b0, 0, 1'b0);
+  expect_busy_seen(1'b0, handshake, 1'b1);
+  low = 0;
+  high = handshake;
+  while (high - low > 1) begin
+    access_at_finish(1'b0, (low + high) / 2, busy_seen);
+    if (busy_seen) high = (low + high) / 2;
+    else low = (low + high) / 2;
+  end
+  busy_edge = high;
+  $display("the first release at which a read of STATUS sees BUSY: %0d cycles after its request", busy_edge);
+  expect_busy_seen(1'b1, busy_edge - 1, 1'b0);
+  expect_busy_seen(1'b1, busy_edge, 1'b1);
+  if (busy_edge >= 2) expect_busy_seen(1'b1, busy_edge - 2, 1'b0);
+  expect_busy_seen(1'b1, busy_edge + 1, 1'b1);
+
+  // cfg_rst_n alone in mid-layer keeps it, and a write that it cuts short sets it only if performed
+  hold_results = 1'b1;
+  start_layer(1'b0);
+  reg_write32(REMAINING_ADDRESS, 32'h0);
+  cfg_reset_pulse(0.5, CFG_RESET_CYCLES);
+  wait_cfg_out_of_reset();
+  reg_expect(REG_STATUS, status_value(1'b1, 1'b0, 1'b1), "STATUS after cfg_rst_n alone in mid-layer");
+  dropped_expected = 1'b1;
+  hold_results = 1'b0;
+  finish_layer(1'b1);
+  for (int delay = -3; delay < handshake / 7 + 2; delay++) cfg_reset_during_dropped_write(delay, 0.3 + 0.2 * (delay & 1));
+  cfg_reset_before_dropped_write(1);
+  cfg_reset_before_dropped_write(2);
+
+  // rst_n alone in mid-layer clears it, and a write while BUSY that rst_n meets, at each cycle up to a few after the
+  // one in which the write is performed, never leaves it set
+  hold_results = 1'b1;
+  start_layer(1'b0);
+  reg_write32(REG_SHAPE_X, 32'h2);
+  reg_expect(REG_STATUS, status_value(1'b1, 1'b0, 1'b1), "STATUS before rst_n alone in mid-layer");
+  abandon_layer("in a layer that dropped a write");
+  reg_write32(REG_SHAPE_X, 32'h2);
+  reg_expect(REG_SHAPE_X, 32'h2, "SHAPE_X written while idle after rst_n");
+  reg_expect(REG_STATUS, 0, "STATUS after a write while idle after rst_n");
+  reg_write32(REG_SHAPE_X, 32'h1);
+  for (int delay = 0; delay <= busy_edge + 4; delay++) core_reset_during_dropped_write(delay);
+
+  // STATUS alone carries it
+  start_abandoned_layer();
+  reg_write32(REMAINING_ADDRESS, 32'h0);
+  reg_expect(REG_STATUS, status_value(1'b1, 1'b0, 1'b1), "STATUS before reading its neighbours");
+  expect_status_neighbours();
+  abandon_layer("after the neighbours of STATUS");
+endtask
