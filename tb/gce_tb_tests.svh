// Runs of the top-level testbench, included in gce_tb

// Sustained workload without backpressure, which also gives the activity for power
task automatic test_workload();
  int full_batches;
  real steady;
  real whole;
  watchdog_cycles = 60000;
  layer.draw(rng, 13, 4, 3);
  layer.in_base = 20'h0_0A35;
  layer.out_base = 20'h8_1007;
  run_layer(1'b1);
  full_batches = layer.voxels() / BATCH_VOXELS;
  if (full_batches < 3) fail_now(" the workload needs at least three full batches");
  steady = real'(layer.first_write[full_batches - 1] - layer.first_write[1]) / (SLOTS * (full_batches - 2));
  whole = real'(layer.last_result_edge - first_ready_edge) * LANES / layer.voxels();
  $display("first result writes of batches 1 and %0d at edges %0d and %0d", full_batches - 1, layer.first_write[1],
           layer.first_write[full_batches - 1]);
  $display("FIGURE cycles_per_voxel %0.2f", steady);
  $display("FIGURE layer_cycles_per_voxel %0.2f", whole);
  if (steady > 27.0) fail($sformatf(" the steady state takes %0.2f cycles per output voxel per lane, not 27", steady));
endtask

// Random layers with random backpressure on every port. The next layer's weight stream is queued behind the
// running one, so that a beat taken beyond 162 per batch shows.
task automatic test_random();
  int layers;
  int shape [5][3];
  Layer ahead;
  watchdog_cycles = 150000;
  layers = 4;
  for (int n = 0; n <= layers; n++)
    do begin
      shape[n][0] = rng.range(1, 9);
      shape[n][1] = rng.range(1, 4);
      shape[n][2] = rng.range(1, 3);
    end while (shape[n][0] * shape[n][1] * shape[n][2] > 48);
  for (int n = 0; n < layers; n++) begin
    layer = new();
    layer.draw(rng, shape[n][0], shape[n][1], shape[n][2]);
    if (n > 0) layer.copy_weights(ahead);
    if (rng.chance(30)) layer.in_base = 20'hFFFFF - 20'(rng.range(0, layer.voxels()));
    if (rng.chance(30)) layer.out_base = 20'hFFFFF - 20'(rng.range(0, layer.voxels()));
    case (n % 4)
      0: set_backpressure(50, 50, 40, 2);
      1: set_backpressure(100, 30, 0, 5);
      2: set_backpressure(30, 100, 70, 0);
      default: set_backpressure(70, 70, 20, 3);
    endcase
    $display("layer %0d: %0dx%0dx%0d, bases %h and %h, relu %0d, ready %0d%% and %0d%%, weight gaps %0d%%", n,
             layer.width, layer.height, layer.depth, layer.in_base, layer.out_base, layer.relu, request_ready_percent,
             result_ready_percent, weight_gap_percent);
    start_layer(n > 0);
    if (n + 1 < layers) begin
      ahead = new();
      ahead.draw_weights(rng);
      queue_weights(ahead, (shape[n + 1][0] * shape[n + 1][1] * shape[n + 1][2] + BATCH_VOXELS - 1) / BATCH_VOXELS);
    end
    port.post_expect(REG_SHAPE_X, layer.width, "SHAPE_X while busy");
    port.post_expect(REG_SHUFFLE + 16'(4 * (n + 5)), layer.shuffle[n + 5], "SHUFFLE while busy");
    sync_processor();
    finish_layer(n % 2 == 0);
  end
endtask

// The review's layers: a single voxel, a cube, a 12-wide layer whose first and last taps are padding for most
// voxels, and 13-wide layers, all with non-zero biases and bases that are no multiple of 12. Then a row, a column
// and a stack of 1023 voxels, the most that the SHAPE fields hold, so that every bit of the walker's x, y and z
// counts is set at some voxel. These keep the channel settings of the layer before, which saves their writes.
task automatic test_review();
  int shapes [8][3];
  Layer previous;
  shapes = '{'{1, 1, 1}, '{4, 4, 4}, '{12, 4, 3}, '{13, 2, 2}, '{13, 3, 1}, '{1023, 1, 1}, '{1, 1023, 1},
             '{1, 1, 1023}};
  watchdog_cycles = 140000;
  for (int n = 0; n < 8; n++) begin
    previous = layer;
    layer = new();
    layer.draw(rng, shapes[n][0], shapes[n][1], shapes[n][2]);
    if (n < 5) begin
      for (int c = 0; c < CHANNELS; c++) begin
        layer.bias[c] = 20'(rng.range(-300000, 300000));
        if (layer.bias[c] == 0) layer.bias[c] = 20'd77;
      end
    end else begin
      layer.copy_channels(previous);
    end
    while (layer.in_base % 12 == 0) layer.in_base = rng.next();
    while (layer.out_base % 12 == 0) layer.out_base = rng.next();
    if (n == 3) begin
      layer.in_base = 20'h0_0005;
      layer.out_base = 20'h0_0013;
    end
    $display("layer %0dx%0dx%0d, bases %h and %h", layer.width, layer.height, layer.depth, layer.in_base, layer.out_base);
    run_layer(1'b0);
  end
endtask

// Requantizer extremes. Zero weights take the bias alone to the requantizer, against hand-computed results.
typedef struct {
  int bias;
  int scale;
  int shift;
  int result;
  int relu_result;
} requant_case_t;

// Number of results where the scoreboard and the hand-computed table differ
function automatic int requant_table_differences(Layer checked, requant_case_t cases [CHANNELS], bit relu);
  int expected;
  int got;
  int differences;
  differences = 0;
  for (int v = 0; v < checked.voxels(); v++)
    for (int c = 0; c < CHANNELS; c++) begin
      expected = relu ? cases[c].relu_result : cases[c].result;
      got = int'(signed'(checked.expected[v][8*source_byte(c, checked.x_of(v)) +: 8]));
      if (got != expected) begin
        $display("scoreboard %0d, table %0d for requantizer case %0d", got, expected, c);
        differences++;
      end
    end
  return differences;
endfunction

task automatic test_requant();
  requant_case_t cases [CHANNELS];
  cases = '{
    '{-3, 1, 1, -2, 0}, '{3, 1, 1, 2, 2}, '{5, 1, 1, 3, 3}, '{-5, 1, 1, -3, 0},
    '{1, 1, 1, 1, 1}, '{-1, 1, 1, -1, 0}, '{1, 1, 2, 0, 0}, '{-1, 1, 2, 0, 0},
    '{6, 1, 2, 2, 2}, '{-6, 1, 2, -2, 0}, '{7, 1, 2, 2, 2}, '{-9, 1, 2, -2, 0},
    '{127, 1, 0, 127, 127}, '{128, 1, 0, 127, 127}, '{-128, 1, 0, -128, 0}, '{-129, 1, 0, -128, 0},
    '{1000, 3, 0, 127, 127}, '{-1000, 3, 0, -128, 0}, '{524287, 0, 0, 0, 0}, '{-524288, 0, 31, 0, 0},
    '{100, 65535, 16, 100, 100}, '{-100, 65535, 16, -100, 0}, '{524287, 65535, 31, 16, 16},
    '{-524288, 65535, 31, -16, 0}, '{32768, 32768, 31, 1, 1}, '{-32768, 32768, 31, -1, 0},
    '{32767, 32768, 31, 0, 0}, '{-32767, 32768, 31, 0, 0}, '{-524288, 65535, 28, -128, 0},
    '{-524288, 65535, 29, -64, 0}, '{-524288, 65535, 27, -128, 0}, '{524287, 65535, 0, 127, 127},
    '{0, 65535, 0, 0, 0}, '{-1, 65535, 0, -128, 0}, '{-1, 65535, 16, -1, 0}, '{1, 65535, 17, 0, 0},
    '{1, 65535, 15, 2, 2}, '{3, 1, 31, 0, 0}, '{511, 1, 10, 0, 0}, '{512, 1, 10, 1, 1},
    '{-512, 1, 10, -1, 0}, '{-511, 1, 10, 0, 0}, '{255, 1, 1, 127, 127}, '{-255, 1, 1, -128, 0},
    '{253, 1, 1, 127, 127}, '{-257, 1, 1, -128, 0}, '{-253, 1, 1, -127, 0}, '{12345, 4321, 20, 51, 51}};
  watchdog_cycles = 80000;

  layer.draw(rng, 3, 1, 1);
  layer.relu = 1'b0;
  for (int c = 0; c < CHANNELS; c++) begin
    layer.bias[c] = 20'(cases[c].bias);
    layer.scale[c] = 16'(cases[c].scale);
    layer.shift[c] = 5'(cases[c].shift);
    for (int tap = 0; tap < TAPS; tap++)
      for (int i = 0; i < GROUP; i++) layer.weight[tap][c][i] = 8'd0;
  end
  run_layer(1'b0);
  if (requant_table_differences(layer, cases, 1'b0) != 0) fail(" the scoreboard disagrees with the requantizer table");

  layer.relu = 1'b1;
  layer.draw_inputs(rng);
  run_layer(1'b0);
  if (requant_table_differences(layer, cases, 1'b1) != 0) fail(" the scoreboard disagrees with the ReLU table");

  // Accumulator limits: every activation -128 against weights of 127 or -128, with full-scale biases
  layer = new();
  layer.draw(rng, 3, 3, 3);
  layer.relu = 1'b0;
  for (int c = 0; c < CHANNELS; c++) begin
    layer.bias[c] = (c / GROUP + c % GROUP) % 2 ? 20'h7FFFF : 20'h80000;
    layer.scale[c] = c % 3 == 0 ? 16'hFFFF : 16'(rng.range(0, 65535));
    layer.shift[c] = c % 2 == 0 ? 5'd31 : 5'(rng.range(24, 31));
    for (int tap = 0; tap < TAPS; tap++)
      for (int i = 0; i < GROUP; i++) layer.weight[tap][c][i] = (c / GROUP + c % GROUP) % 2 ? 8'h80 : 8'h7F;
  end
  foreach (layer.input_word[v]) layer.input_word[v] = {48{8'h80}};
  run_layer(1'b0);
endtask

// Register map, accesses that meet a running layer, and starts of an empty volume
task automatic test_registers();
  logic [15:0] unmapped [16];
  unmapped = '{16'h0024, 16'h0028, 16'h0030, 16'h00FC, 16'h01C0, 16'h01FC, 16'h02C0, 16'h03C0,
               16'h04C0, 16'h0500, 16'h1010, 16'h8100, 16'hFFFC, 16'h0011, 16'h0102, 16'h0206};
  watchdog_cycles = 150000;

  // Reset values
  port.post_expect(REG_ID, {24'h474345, 8'(LANES)}, "ID");
  port.post_expect(REG_CTRL, 0, "CTRL after reset");
  port.expect_reset_values("after reset");

  // Read-write fields and their widths
  port.post_write(REG_CONFIG, 32'hFFFF_FFFF);
  port.post_expect(REG_CONFIG, 32'h1, "CONFIG field");
  port.post_write(REG_CONFIG, 32'hFFFF_FFFE);
  port.post_expect(REG_CONFIG, 32'h0, "CONFIG field");
  port.post_write(REG_SHAPE_X, 32'hFFFF_FFFF);
  port.post_write(REG_SHAPE_Y, 32'hA5A5_A5A5);
  port.post_write(REG_SHAPE_Z, 32'h5A5A_5A5A);
  port.post_write(REG_IN_BASE, 32'hFFFF_FFFF);
  port.post_write(REG_OUT_BASE, 32'h5A5A_5A5A);
  port.post_write(REG_SHUFFLE + 16'd4, 32'hFFFF_FFFF);
  port.post_write(REG_SHUFFLE + 16'd188, 32'hA5A5_A5A5);
  port.post_expect(REG_SHAPE_X, 32'h3FF, "SHAPE_X field");
  port.post_expect(REG_SHAPE_Y, 32'h1A5, "SHAPE_Y field");
  port.post_expect(REG_SHAPE_Z, 32'h25A, "SHAPE_Z field");
  port.post_expect(REG_IN_BASE, 32'hFFFFF, "IN_BASE field");
  port.post_expect(REG_OUT_BASE, 32'hA5A5A, "OUT_BASE field");
  port.post_expect(REG_SHUFFLE + 16'd4, 32'h3F, "SHUFFLE[1] field");
  port.post_expect(REG_SHUFFLE + 16'd188, 32'h25, "SHUFFLE[47] field");
  port.post_expect(REG_SHUFFLE + 16'd8, 32'h2, "SHUFFLE[2] beside written entries");

  // Read-only and write-only registers
  port.post_write(REG_ID, 32'h0);
  port.post_expect(REG_ID, {24'h474345, 8'(LANES)}, "ID after a write");
  port.post_write(REG_STATUS, 32'hFFFF_FFFF);
  port.post_expect(REG_STATUS, 0, "STATUS after a write");
  port.post_write(REG_CTRL, 32'hFFFF_FFFE);
  port.post_expect(REG_CTRL, 0, "CTRL");
  port.post_expect(REG_STATUS, 0, "STATUS after a CTRL write without START");
  for (int c = 0; c < CHANNELS; c += 23) begin
    port.post_write(REG_BIAS + 16'(4 * c), 32'hFFFF_FFFF);
    port.post_write(REG_SCALE + 16'(4 * c), 32'hFFFF_FFFF);
    port.post_write(REG_SHIFT + 16'(4 * c), 32'hFFFF_FFFF);
    port.post_expect(REG_BIAS + 16'(4 * c), 0, "BIAS reads 0");
    port.post_expect(REG_SCALE + 16'(4 * c), 0, "SCALE reads 0");
    port.post_expect(REG_SHIFT + 16'(4 * c), 0, "SHIFT reads 0");
  end

  // Unmapped addresses read 0 and ignore writes, also where they differ from a register in one high or low bit
  foreach (unmapped[k]) begin
    port.post_write(unmapped[k], 32'h5A5A_5A5A);
    port.post_expect(unmapped[k], 0, $sformatf("unmapped address %h", unmapped[k]));
  end
  port.post_expect(REG_SHAPE_X, 32'h3FF, "SHAPE_X after unmapped writes");
  port.post_expect(REG_SHUFFLE + 16'd0, 32'h0, "SHUFFLE[0] after unmapped writes");
  port.post_expect(REG_SHUFFLE + 16'd256, 32'h0, "unmapped SHUFFLE[64]");
  port.post_expect(REG_STATUS, 0, "STATUS after unmapped writes");
  sync_processor();

  // An empty volume finishes at once, with no request, beat or write, while a layer's beats wait at the port.
  // DONE is still clear from the reset here.
  layer.draw(rng, 2, 2, 2);
  layer.prepare();
  queue_weights(layer, layer.batches());
  port.post_write(REG_SHAPE_Z, 0);
  port.post_write(REG_CTRL, 1);
  port.post_expect(REG_STATUS, 2, "STATUS after a START with D = 0");
  port.post_write(REG_SHAPE_Z, 2);
  port.post_write(REG_SHAPE_X, 0);
  port.post_write(REG_CTRL, 1);
  port.post_expect(REG_STATUS, 2, "STATUS after a START with W = 0");
  sync_processor();
  repeat (50) clk_fall();
  if (beat_queue.size() != BEATS_PER_BATCH * layer.batches()) fail(" an empty volume took weight beats");
  flush_weights();
  port.image.delete();

  // Writes while BUSY have no effect, and the layer keeps its settings. Held results keep the layer busy.
  layer.draw(rng, 4, 3, 2);
  hold_results = 1'b1;
  start_layer(1'b0);
  port.post_expect(REG_STATUS, 1, "STATUS after START");
  port.post_write(REG_SHAPE_X, 32'h3);
  port.post_write(REG_SHAPE_Y, 32'h7);
  port.post_write(REG_SHAPE_Z, 32'h0);
  port.post_write(REG_IN_BASE, 32'h12345);
  port.post_write(REG_OUT_BASE, 32'h54321);
  port.post_write(REG_CONFIG, {31'h0, !layer.relu});
  port.post_write(REG_SHUFFLE + 16'd12, {26'h0, ~layer.shuffle[3]});
  port.post_write(REG_BIAS + 16'd20, {12'h0, ~layer.bias[5]});
  port.post_write(REG_SCALE + 16'd36, {16'h0, ~layer.scale[9]});
  port.post_write(REG_SHIFT + 16'd52, {27'h0, ~layer.shift[13]});
  port.post_write(REG_CTRL, 32'h1);
  port.post_expect(REG_SHAPE_X, layer.width, "SHAPE_X after a write while BUSY");
  port.post_expect(REG_SHAPE_Z, layer.depth, "SHAPE_Z after a write while BUSY");
  port.post_expect(REG_IN_BASE, layer.in_base, "IN_BASE after a write while BUSY");
  port.post_expect(REG_OUT_BASE, layer.out_base, "OUT_BASE after a write while BUSY");
  port.post_expect(REG_CONFIG, layer.relu, "CONFIG after a write while BUSY");
  port.post_expect(REG_SHUFFLE + 16'd12, layer.shuffle[3], "SHUFFLE[3] after a write while BUSY");
  port.post_expect(REG_STATUS, 1, "STATUS while results are held");
  sync_processor();
  hold_results = 1'b0;
  finish_layer(1'b1);
  reg_expect(REG_SHAPE_Y, layer.height, "SHAPE_Y after the layer");

  // A second layer on the same registers shows that the parameter writes while BUSY were dropped. START clears DONE.
  layer.draw_inputs(rng);
  hold_results = 1'b1;
  start_layer(1'b0);
  reg_expect(REG_STATUS, 1, "STATUS after a START that follows DONE");
  hold_results = 1'b0;
  finish_layer(1'b1);
endtask

// Core reset alone: in mid-traffic, at each clk cycle of a register access, and while reg_ack waits for the request
// to fall
task automatic reset_during_access(bit write, int delay, real fraction);
  logic [31:0] data;
  fork
    if (write) reg_write32(REG_SHAPE_X, 32'h2AA);
    else reg_read32(REG_STATUS, data);
    begin
      do clk_fall(); while (!reg_req);
      repeat (delay) clk_fall();
      core_reset_pulse(fraction, CORE_RESET_CYCLES);
    end
  join
  wait_core_out_of_reset();
  port.after_core_reset();
  reg_expect(REG_SHAPE_X, 1, $sformatf("SHAPE_X after rst_n %0d cycles into a %s", delay, write ? "write" : "read"));
endtask

task automatic reset_during_held_ack(bit write, int delay);
  logic [31:0] data;
  fork
    if (write) reg_write32(REG_SHAPE_Y, 32'h3C3);
    else reg_read32(REG_SHAPE_Y, data);
    begin
      do clk_fall(); while (reg_ack !== 1'b1);
      repeat (delay) clk_fall();
      core_reset_pulse(0.5, CORE_RESET_CYCLES);
    end
  join
  wait_core_out_of_reset();
endtask

task automatic test_reset_core();
  longint start_edge;
  int handshake;
  watchdog_cycles = 200000;

  // Mid-traffic: the layer is abandoned, then the first access after the reset and a new layer work
  layer.draw(rng, 6, 4, 2);
  set_backpressure(60, 60, 30, 0);
  start_layer(1'b0);
  while (layer.results_seen < 20) clk_fall();
  repeat (rng.range(0, 20)) clk_fall();
  core_reset_pulse(0.4, CORE_RESET_CYCLES);
  if (!layer_abandoned) fail(" the layer ended before the reset");
  while (core_in_reset) clk_fall();
  port.after_core_reset();
  reg_write32(REG_SHAPE_X, 32'h155);
  port.image[REG_SHAPE_X] = 32'h155;
  port.post_expect(REG_SHAPE_X, 32'h155, "SHAPE_X written in the first cycle after rst_n");
  port.post_expect(REG_STATUS, 0, "STATUS after rst_n abandoned a layer");
  port.post_expect(REG_SHAPE_Y, 1, "SHAPE_Y after rst_n");
  port.post_expect(REG_IN_BASE, 0, "IN_BASE after rst_n");
  port.post_expect(REG_CONFIG, 0, "CONFIG after rst_n");
  port.post_expect(REG_SHUFFLE + 16'd28, 7, "SHUFFLE[7] after rst_n");
  sync_processor();
  flush_weights();
  set_backpressure(80, 80, 10, 0);
  layer = new();
  layer.draw(rng, 5, 3, 2);
  run_layer(1'b0);
  set_backpressure(100, 100, 0, 0);

  // Length of a plain write handshake in clk cycles
  start_edge = edge_count;
  reg_write32(REG_SHAPE_X, 32'h2AA);
  handshake = int'(edge_count - start_edge) + 4;
  $display("a write handshake takes %0d clk cycles", handshake);

  // rst_n at each clk cycle of a write and of a read handshake, at a phase that varies
  for (int delay = 0; delay < handshake; delay++) reset_during_access(1'b1, delay, 0.1 + 0.2 * (delay % 5));
  for (int delay = 0; delay < handshake; delay++) reset_during_access(1'b0, delay, 0.9 - 0.2 * (delay % 5));
  reg_expect(REG_ID, {24'h474345, 8'(LANES)}, "ID after the reset sweep");

  // rst_n while reg_ack is high and the processor holds reg_req
  processor_hold = 14;
  for (int delay = 0; delay < handshake; delay += 9) begin
    reset_during_held_ack(1'b1, delay % 24);
    reset_during_held_ack(1'b0, delay % 24);
  end
  processor_hold = 0;
  port.after_core_reset();
  reg_expect(REG_SHAPE_Y, 1, "SHAPE_Y after resets during held acknowledges");
  layer = new();
  layer.draw(rng, 3, 2, 2);
  run_layer(1'b0);
endtask

// Configuration reset alone at each cfg_clk cycle of a write and a read, at several phases. A write takes effect
// whole or not at all, and it must have taken effect if it was acknowledged before the reset.
task automatic cfg_reset_during_access(bit write, int delay, real fraction);
  logic [31:0] old_value;
  logic [31:0] new_value;
  logic [31:0] data;
  bit acknowledged_before;
  bit raised_in_reset;
  old_value = 32'hA5A5A ^ 32'(delay & 1);
  new_value = ~old_value & 32'hFFFFF;
  reg_write32(REG_IN_BASE, old_value);
  fork
    begin
      repeat (delay < 0 ? -delay : 0) cfg_fall();
      if (write) reg_write32(REG_IN_BASE, new_value);
      else reg_read32(REG_IN_BASE, data);
    end
    begin
      if (delay >= 0) begin
        do cfg_fall(); while (!reg_req);
        repeat (delay) cfg_fall();
      end
      cfg_reset_pulse(fraction, CFG_RESET_CYCLES);
    end
  join
  wait_cfg_out_of_reset();
  acknowledged_before = ack_seen_time < cfg_enter_time;
  raised_in_reset = request_rise_time > cfg_enter_time && request_rise_time < cfg_leave_time;
  reg_read32(REG_IN_BASE, data);
  if (!write || raised_in_reset) begin
    if (data !== old_value)
      fail($sformatf(" IN_BASE reads %h after cfg_rst_n %0d cycles into a %s that must have no effect; expected %h", data,
                     delay, write ? "write" : "read", old_value));
  end else if (acknowledged_before) begin
    if (data !== new_value)
      fail($sformatf(" IN_BASE reads %h after a write acknowledged before cfg_rst_n; expected %h", data, new_value));
  end else if (data !== old_value && data !== new_value) begin
    fail($sformatf(" IN_BASE reads %h after cfg_rst_n %0d cycles into a write; expected %h or %h whole", data, delay,
                   old_value, new_value));
  end
endtask

// A request already high at the edge where the configuration domain leaves reset is acknowledged without effect;
// one that rises in the first cycle after that edge is performed
task automatic cfg_reset_boundary(real fraction, int high_edges, logic [31:0] value);
  fork
    cfg_reset_pulse(fraction, CFG_RESET_CYCLES);
    begin
      do cfg_fall(); while (!cfg_in_reset);
      while (cfg_rst_n !== 1'b1 || cfg_high_edges < high_edges) cfg_fall();
      reg_write32(REG_OUT_BASE, value);
    end
  join
endtask

task automatic test_reset_cfg();
  realtime start;
  int handshake;
  real phases [];
  phases = '{0.15, 0.5, 0.85};
  watchdog_cycles = 200000;

  start = $realtime;
  reg_write32(REG_IN_BASE, 32'h1);
  handshake = int'(($realtime - start) / CFG_PERIOD) + 2;
  $display("a write handshake takes %0d cfg_clk cycles", handshake);

  for (int p = 0; p < phases.size(); p++) begin
    for (int delay = -3; delay < handshake; delay++) cfg_reset_during_access(1'b1, delay, phases[p]);
    for (int delay = -3; delay < handshake; delay++) cfg_reset_during_access(1'b0, delay, phases[p]);
  end

  // The processor posts at the falling edge after high edge k, and the request rises one cycle later: k = 1 puts it
  // high at the edge where the domain leaves reset, k = 2 just after
  for (int p = 0; p < phases.size(); p++) begin
    reg_write32(REG_OUT_BASE, 32'h11111);
    cfg_reset_boundary(phases[p], 1, 32'h22222);
    reg_expect(REG_OUT_BASE, 32'h11111, "OUT_BASE after a write whose request was high as the reset ended");
    cfg_reset_boundary(phases[p], 2, 32'h33333);
    reg_expect(REG_OUT_BASE, 32'h33333, "OUT_BASE written in the first cycle after cfg_rst_n");
  end

  // The core domain kept its registers and runs a layer
  reg_expect(REG_SHAPE_X, 1, "SHAPE_X after configuration resets");
  port.image[REG_IN_BASE] = 32'hFFFFFFFF;
  port.image[REG_OUT_BASE] = 32'h33333;
  layer.draw(rng, 3, 3, 1);
  run_layer(1'b1);
endtask

// Both resets together at their minimum lengths, from a random start state and at each cycle of a register access
task automatic both_resets_during_access(int delay, bit together);
  reg_write32(REG_SHAPE_Z, 32'h5);
  fork
    reg_write32(REG_SHAPE_X, 32'h2AA);
    begin
      do cfg_fall(); while (!reg_req);
      repeat (delay) cfg_fall();
      #(CFG_PERIOD * (0.1 + 0.2 * together + 0.07 * (delay % 4)));
      both_resets_pulse(together);
    end
  join
  wait_core_out_of_reset();
  wait_cfg_out_of_reset();
  if (reg_ack !== 1'b0) fail(" reg_ack high once both resets are over");
  port.post_write(REG_CONFIG, 32'h1);
  port.post_expect(REG_CONFIG, 32'h1, "CONFIG written in the first cycle after both resets");
  port.post_expect(REG_SHAPE_X, 1, $sformatf("SHAPE_X after both resets %0d cycles into a write", delay));
  port.post_expect(REG_SHAPE_Z, 1, "SHAPE_Z after both resets");
  port.post_expect(REG_STATUS, 0, "STATUS after both resets");
  sync_processor();
endtask

task automatic test_resets_both();
  realtime start;
  int handshake;
  watchdog_cycles = 200000;

  port.expect_reset_values("after both resets from a random start");
  sync_processor();
  flush_weights();
  set_backpressure(100, 100, 0, 0);

  start = $realtime;
  reg_write32(REG_CONFIG, 32'h1);
  handshake = int'(($realtime - start) / CFG_PERIOD) + 2;

  for (int delay = 0; delay < handshake; delay++) begin
    both_resets_during_access(delay, 1'b0);
    both_resets_during_access(delay, 1'b1);
  end
  port.after_core_reset();
  port.image[REG_CONFIG] = 1;
  layer.draw(rng, 2, 2, 2);
  run_layer(1'b0);
endtask

// Layers from tests/cases against the reference model's results, which the scoreboard must also reproduce
localparam logic [403:0] UNREAD = {101{4'hD}};

task automatic test_vectors();
  logic [31:0] count [1];
  logic [31:0] config_words [198];
  logic [383:0] inputs [256];
  logic [255:0] beats [BEATS_PER_BATCH];
  logic [403:0] results [256];
  string prefix;
  watchdog_cycles = 150000;
  count[0] = 0;
  $readmemh("tests/cases/cases.hex", count);
  if (count[0] == 0 || count[0] > 16) fail_now(" tests/cases/cases.hex gives no case count");
  for (int n = 0; n < int'(count[0]); n++) begin
    prefix = $sformatf("tests/cases/case%0d_", n);
    foreach (config_words[k]) config_words[k] = UNREAD[31:0];
    foreach (beats[k]) beats[k] = UNREAD[255:0];
    foreach (inputs[k]) inputs[k] = UNREAD[383:0];
    foreach (results[k]) results[k] = UNREAD;
    $readmemh({prefix, "config.hex"}, config_words);
    $readmemh({prefix, "weights.hex"}, beats);
    $readmemh({prefix, "input.hex"}, inputs);
    $readmemh({prefix, "results.hex"}, results);
    if (config_words[197] === UNREAD[31:0] || beats[BEATS_PER_BATCH - 1] === UNREAD[255:0])
      fail_now({" ", prefix, "config.hex or weights.hex is incomplete"});
    layer = new();
    layer.width = config_words[0];
    layer.height = config_words[1];
    layer.depth = config_words[2];
    if (layer.voxels() < 1 || layer.voxels() > 256) fail_now({" ", prefix, "config.hex has an unusable shape"});
    if (inputs[layer.voxels() - 1] === UNREAD[383:0] || results[layer.voxels() - 1] === UNREAD)
      fail_now({" ", prefix, "input.hex or results.hex is shorter than the layer"});
    layer.in_base = config_words[3];
    layer.out_base = config_words[4];
    layer.relu = config_words[5][0];
    for (int c = 0; c < CHANNELS; c++) begin
      layer.shuffle[c] = config_words[6 + c];
      layer.bias[c] = config_words[54 + c];
      layer.scale[c] = config_words[102 + c];
      layer.shift[c] = config_words[150 + c];
    end
    for (int tap = 0; tap < TAPS; tap++)
      for (int number = 0; number < BEATS_PER_TAP; number++)
        layer.set_beat(tap, number, beats[BEATS_PER_TAP * tap + number]);
    layer.input_word = new[layer.voxels()];
    foreach (layer.input_word[v]) layer.input_word[v] = inputs[v];
    $display("case %0d: %0dx%0dx%0d, bases %h and %h, relu %0d", n, layer.width, layer.height, layer.depth,
             layer.in_base, layer.out_base, layer.relu);

    // The model's results replace the scoreboard's once the two are seen to agree
    start_layer(1'b0);
    for (int v = 0; v < layer.voxels(); v++) begin
      if (results[v][403:384] !== layer.output_address(v))
        fail_now($sformatf(" %sresults.hex row %0d has address %h, expected %h", prefix, v, results[v][403:384],
                           layer.output_address(v)));
      if (results[v][383:0] !== layer.expected[v])
        fail($sformatf(" case %0d voxel %0d: the scoreboard and the reference model disagree:%s", n, v,
                       channel_differences(layer.expected[v], results[v][383:0], layer.x_of(v))));
      layer.expected[v] = results[v][383:0];
    end
    finish_layer(1'b0);
  end
endtask

// A weight source that holds its beat across rst_n. The engine must not take it while idle, and after the flush
// that the specification asks for, the next layer is bit-exact.
task automatic test_weight_hold();
  watchdog_cycles = 100000;
  layer.draw(rng, 5, 4, 2);
  set_backpressure(100, 100, 0, 0);
  start_layer(1'b0);
  while (beats_accepted < 200) clk_fall();
  while (!(wgt_valid && wgt_ready === 1'b0)) clk_fall();
  core_reset_pulse(0.6, CORE_RESET_CYCLES);
  if (!layer_abandoned) fail(" the layer ended before the reset");
  if (!wgt_valid) fail(" the weight source dropped its beat");
  while (core_in_reset) clk_fall();
  repeat (400) clk_fall();
  port.after_core_reset();
  reg_expect(REG_STATUS, 0, "STATUS after rst_n with a held weight beat");
  if (!wgt_valid) fail(" the held beat was taken while the engine was idle");
  flush_weights();
  layer = new();
  layer.draw(rng, 4, 3, 2);
  run_layer(1'b1);
endtask
