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
  unmapped = '{16'h0025, 16'h0028, 16'h0030, 16'h00FC, 16'h01C0, 16'h01FC, 16'h02C0, 16'h03C0,
               16'h04C0, 16'h0500, 16'h1010, 16'h8100, 16'hFFFC, 16'h0011, 16'h0102, 16'h0206};
  watchdog_cycles = 150000;

  // Reset values
  port.post_expect(REG_ID, {24'h474345, 8'(LANES)}, "ID");
  port.post_expect(REG_CTRL, 0, "CTRL after reset");
  port.expect_reset_values("after reset");
  port.post_expect(REMAINING_ADDRESS, 0, "REMAINING after reset");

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
  port.post_write(REMAINING_ADDRESS, 32'hFFFF_FFFF);
  port.post_expect(REMAINING_ADDRESS, 0, "REMAINING after a write");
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
  port.post_expect(REMAINING_ADDRESS, 0, "REMAINING after a START with D = 0");
  port.post_write(REG_SHAPE_Z, 2);
  port.post_write(REG_SHAPE_X, 0);
  port.post_write(REG_CTRL, 1);
  port.post_expect(REG_STATUS, 2, "STATUS after a START with W = 0");
  sync_processor();
  repeat (50) clk_fall();
  if (beat_queue.size() != BEATS_PER_BATCH * layer.batches()) fail(" an empty volume took weight beats");
  flush_weights();
  port.image.delete();

  // Writes while BUSY have no effect but DROPPED, and the layer keeps its settings. Held results keep the layer busy.
  layer.draw(rng, 4, 3, 2);
  hold_results = 1'b1;
  start_layer(1'b0);
  port.post_expect(REG_STATUS, status_value(1'b1, 1'b0, 1'b0), "STATUS after START");
  port.post_expect(REMAINING_ADDRESS, layer.voxels(), "REMAINING while results are held");
  port.post_write(REMAINING_ADDRESS, 32'h5);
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
  port.post_expect(REG_STATUS, status_value(1'b1, 1'b0, 1'b1), "STATUS while results are held");
  port.post_expect(REMAINING_ADDRESS, layer.voxels(), "REMAINING after writes while BUSY");
  sync_processor();
  dropped_expected = 1'b1;
  hold_results = 1'b0;
  finish_layer(1'b1);
  reg_expect(REG_SHAPE_Y, layer.height, "SHAPE_Y after the layer");
  reg_expect(REMAINING_ADDRESS, 0, "REMAINING after DONE");

  // A second layer on the same registers shows that the parameter writes while BUSY were dropped. START clears DONE
  // and DROPPED.
  layer.draw_inputs(rng);
  hold_results = 1'b1;
  start_layer(1'b0);
  reg_expect(REG_STATUS, status_value(1'b1, 1'b0, 1'b0), "STATUS after a START that follows DONE");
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

// REMAINING, the result writes still to come, against the writes that the bench has seen. While results are held
// the count stands still and a read is exact. With results flowing, a read lies between the counts before the request
// and after the acknowledge.
function automatic void check_remaining(logic [31:0] data, int written_before, int written_after, string when);
  int high;
  int low;
  high = expected_remaining(layer.width, layer.height, layer.depth, written_before);
  low = expected_remaining(layer.width, layer.height, layer.depth, written_after);
  $display("REMAINING %h %s, %0d to %0d of %0d results written", data, when, written_before, written_after,
           layer.voxels());
  if (written_before == written_after) begin
    if (data !== 32'(high))
      fail($sformatf(" %s: REMAINING reads %h, expected %h (%0d of %0d results written)", when, data, high,
                     written_before, layer.voxels()));
  end else if ($isunknown(data) || data > 32'(high) || data < 32'(low)) begin
    fail($sformatf(" %s: REMAINING reads %h, expected %h to %h (%0d to %0d of %0d results written)", when, data, low,
                   high, written_before, written_after, layer.voxels()));
  end
endfunction

task automatic read_remaining(string when);
  logic [31:0] data;
  int written_before;
  written_before = layer.results_seen;
  reg_read32(REMAINING_ADDRESS, data);
  check_remaining(data, written_before, layer.results_seen, when);
endtask

// Let results flow until the bench has seen this many, then hold them. The sink's ready for the next edge may
// already be drawn, so one more write can follow: the wait lets it land before anything is read.
task automatic hold_results_at(int writes);
  hold_results = 1'b0;
  while (layer.results_seen < writes) clk_fall();
  hold_results = 1'b1;
  repeat (3) clk_fall();
  if (layer.results_seen >= layer.voxels()) fail_now($sformatf(" the layer ended before it was held at %0d writes", writes));
endtask

// A layer too large to prepare whole, with results held from the start. Only the read requests of its first
// batches are prepared and their weights queued, which is more than the held engine can use.
task automatic start_held_layer(int x_size, int y_size, int z_size);
  Layer previous;
  previous = layer;
  layer = new();
  layer.width = x_size;
  layer.height = y_size;
  layer.depth = z_size;
  layer.in_base = rng.next();
  layer.out_base = rng.next();
  layer.copy_channels(previous);
  layer.copy_weights(previous);
  layer.head_batches = 3;
  hold_results = 1'b1;
  queue_weights(layer, layer.head_batches);
  start_layer(1'b1, 1'b1);
endtask

// rst_n alone abandons the held layer, and the first access after the core domain leaves reset reads 0. With a
// delay of 0 or more, rst_n falls that many cycles after the request of a read of REMAINING has risen. That read
// completes once the core domain has left reset, and its data are undefined.
task automatic abandon_by_core_reset(int delay, string when);
  logic [31:0] data;
  repeat (300) clk_fall();
  read_remaining({when, ", held for 300 cycles"});
  if (layer.requests_seen == 0 || beats_accepted == 0) fail($sformatf(" %s: the held layer made no request", when));
  $display("held layer %0dx%0dx%0d: %0d requests, %0d beats", layer.width, layer.height, layer.depth,
           layer.requests_seen, beats_accepted);
  if (delay < 0) begin
    core_reset_pulse(0.4, CORE_RESET_CYCLES);
    while (core_in_reset) clk_fall();
  end else begin
    fork
      reg_read32(REMAINING_ADDRESS, data);
      begin
        do clk_fall(); while (!reg_req);
        repeat (delay) clk_fall();
        core_reset_pulse(0.6, CORE_RESET_CYCLES);
      end
    join
    $display("REMAINING %h in a read cut short by rst_n %0d cycles after its request", data, delay);
    wait_core_out_of_reset();
  end
  if (!layer_abandoned) fail($sformatf(" %s: the layer ended before rst_n", when));
  port.after_core_reset();
  port.post_expect(REMAINING_ADDRESS, 0, {when, ", first access after rst_n"});
  port.post_expect(REG_STATUS, 0, {when, ", STATUS after rst_n"});
  sync_processor();
  flush_weights();
  hold_results = 1'b0;
endtask

// cfg_rst_n alone in mid-layer, with a read of REMAINING whose request rises one cycle after high edge k of
// cfg_rst_n. With k = 1 the request is high at the edge where the domain leaves reset, so the read is acknowledged
// without effect and its data are undefined; the next read must find the count. With k = 2 the request rises in
// the first cycle after that edge and the read is performed.
task automatic remaining_after_cfg_reset(real fraction, int high_edges, string when);
  logic [31:0] data;
  int written_before;
  int written_after;
  fork
    cfg_reset_pulse(fraction, CFG_RESET_CYCLES);
    begin
      do cfg_fall(); while (!cfg_in_reset);
      while (cfg_rst_n !== 1'b1 || cfg_high_edges < high_edges) cfg_fall();
      written_before = layer.results_seen;
      reg_read32(REMAINING_ADDRESS, data);
      written_after = layer.results_seen;
    end
  join
  if (!layer_active || layer_abandoned) fail($sformatf(" %s: the layer did not run on through cfg_rst_n", when));
  if (high_edges > 1) begin
    check_remaining(data, written_before, written_after, when);
  end else begin
    $display("REMAINING %h in a read acknowledged without effect after cfg_rst_n", data);
    read_remaining({when, ", next read"});
  end
endtask

// Every address one bit away from REMAINING reads as specified while the count is not 0
task automatic expect_remaining_neighbours();
  logic [15:0] address;
  logic [31:0] expected;
  for (int k = 0; k < 16; k++) begin
    address = REMAINING_ADDRESS ^ (16'(1) << k);
    if (address == REG_OUT_BASE) expected = 32'(layer.out_base);
    else if (address[15:8] == REG_SHUFFLE[15:8]) expected = 32'(layer.shuffle[address[7:2]]);
    else expected = 0;
    port.post_expect(address, expected, "address one bit away from REMAINING in mid-layer");
  end
  sync_processor();
endtask

task automatic test_remaining();
  watchdog_cycles = 120000;

  // Idle after reset, and a write that leaves no trace
  reg_expect(REMAINING_ADDRESS, 0, "REMAINING before the first start");
  port.post_write(REMAINING_ADDRESS, 32'hFFFF_FFFF);
  port.post_expect(REMAINING_ADDRESS, 0, "REMAINING after a write while idle");
  port.post_expect(REG_OUT_BASE, 0, "OUT_BASE after a write to REMAINING");
  port.post_expect(REG_STATUS, 0, "STATUS after a write to REMAINING");
  sync_processor();

  // A layer of 84 voxels held at several counts. START and writes to REMAINING while BUSY change nothing.
  layer.draw(rng, 7, 4, 3);
  hold_results = 1'b1;
  start_layer(1'b0, 1'b1);
  read_remaining("after START, results held");
  hold_results_at(19);
  read_remaining("held after some writes");
  expect_remaining_neighbours();
  port.post_write(REG_CTRL, 32'h1);
  port.post_write(REMAINING_ADDRESS, 32'h0);
  port.post_write(REMAINING_ADDRESS, 32'hFFFF_FFFF);
  port.post_expect(REG_STATUS, status_value(1'b1, 1'b0, 1'b1), "STATUS after START while BUSY");
  sync_processor();
  dropped_expected = 1'b1;
  read_remaining("after START and writes to REMAINING while BUSY");
  set_backpressure(100, 60, 0, 0);
  hold_results = 1'b0;
  repeat (3) read_remaining("results flowing");
  hold_results_at(layer.voxels() - 2);
  read_remaining("held before the last writes");
  reg_expect(REG_STATUS, status_value(1'b1, 1'b0, 1'b1), "STATUS before the last writes");
  hold_results = 1'b0;
  finish_layer(1'b1);
  reg_expect(REMAINING_ADDRESS, 0, "REMAINING after DONE");
  set_backpressure(100, 100, 0, 0);

  // Every count bit below bit 20 set (615 x 155 x 11 = 0xFFFFF), then bit 20 alone (512 x 512 x 4 = 2^20, the
  // largest volume), each abandoned by rst_n
  start_held_layer(615, 155, 11);
  read_remaining("0xFFFFF voxels, after START");
  abandon_by_core_reset(-1, "0xFFFFF voxels");
  start_held_layer(512, 512, 4);
  read_remaining("2^20 voxels, after START");
  abandon_by_core_reset(12, "2^20 voxels, a read in flight");

  // Starts that run no layer: a zero dimension, and a volume over 2^20 voxels
  port.write_changed(REG_SHAPE_X, 0);
  port.post_write(REG_CTRL, 32'h1);
  port.post_expect(REG_STATUS, 2, "STATUS after a START with W = 0");
  port.post_expect(REMAINING_ADDRESS, 0, "REMAINING after a START with W = 0");
  port.write_changed(REG_SHAPE_X, 9);
  port.write_changed(REG_SHAPE_Y, 0);
  port.post_write(REG_CTRL, 32'h1);
  port.post_expect(REMAINING_ADDRESS, 0, "REMAINING after a START with H = 0");
  port.write_changed(REG_SHAPE_Y, 9);
  port.write_changed(REG_SHAPE_Z, 0);
  port.post_write(REG_CTRL, 32'h1);
  port.post_expect(REMAINING_ADDRESS, 0, "REMAINING after a START with D = 0");
  port.write_changed(REG_SHAPE_X, 1023);
  port.write_changed(REG_SHAPE_Y, 1023);
  port.write_changed(REG_SHAPE_Z, 2);
  port.post_write(REG_CTRL, 32'h1);
  port.post_expect(REMAINING_ADDRESS, 0, "REMAINING after a START over 2^20 voxels");
  port.post_expect(REG_STATUS, 2, "STATUS after a START over 2^20 voxels");
  sync_processor();

  // cfg_rst_n alone, with results held and then flowing: the layer runs on and its count with it
  layer = new();
  layer.draw(rng, 6, 3, 2);
  hold_results = 1'b1;
  start_layer(1'b0, 1'b1);
  read_remaining("after START following rst_n");
  hold_results_at(7);
  remaining_after_cfg_reset(0.5, 1, "cfg_rst_n, request high as it ends, results held");
  hold_results_at(12);
  remaining_after_cfg_reset(0.3, 2, "first access after cfg_rst_n, results held");
  read_remaining("held after cfg_rst_n");
  set_backpressure(100, 50, 0, 0);
  hold_results = 1'b0;
  remaining_after_cfg_reset(0.7, 2, "first access after cfg_rst_n, results flowing");
  finish_layer(1'b1);
  reg_expect(REMAINING_ADDRESS, 0, "REMAINING after DONE following cfg_rst_n");
endtask

// DROPPED: a write of each kind while BUSY, the starts that clear it, accesses at the edge where a layer finishes,
// and each reset alone in mid-layer. Most layers here have one voxel, held at its result while BUSY is needed.

// The value that a write while BUSY must leave in a read-write register of the running layer
function automatic logic [31:0] setting_of(logic [15:0] address);
  case (address)
    REG_CONFIG: return 32'(layer.relu);
    REG_SHAPE_X: return layer.width;
    REG_SHAPE_Y: return layer.height;
    REG_SHAPE_Z: return layer.depth;
    REG_IN_BASE: return 32'(layer.in_base);
    REG_OUT_BASE: return 32'(layer.out_base);
    default: return 32'(layer.shuffle[address[7:2]]);
  endcase
endfunction

function automatic bit read_write_setting(logic [15:0] address);
  if (address[1:0] != 2'b00) return 1'b0;
  if (address >= REG_CONFIG && address <= REG_OUT_BASE) return 1'b1;
  return address[15:8] == REG_SHUFFLE[15:8] && int'(address[7:2]) < CHANNELS;
endfunction

// A held layer takes one write while BUSY, which must set DROPPED and change nothing else. Right after START the
// write is the first access that the processor can make; otherwise a read first shows that START cleared DROPPED.
// The layer then finishes with DONE and DROPPED set.
task automatic write_while_busy(logic [15:0] address, logic [31:0] data, string what, bit right_after_start);
  hold_results = 1'b1;
  begin_layer(1'b0);
  if (!right_after_start)
    port.post_expect(REG_STATUS, status_value(1'b1, 1'b0, 1'b0), {"STATUS after START, before a write to ", what});
  port.post_write(address, data);
  port.post_expect(REG_STATUS, status_value(1'b1, 1'b0, 1'b1), {"STATUS after a write to ", what, " while BUSY"});
  if (read_write_setting(address)) port.post_expect(address, setting_of(address), {what, " after a write while BUSY"});
  sync_processor();
  dropped_expected = 1'b1;
  hold_results = 1'b0;
  finish_layer(1'b1);
endtask

// A start that runs no layer, with DROPPED set before it. An idle write of the shape leaves DROPPED as it is, the
// start clears it and sets DONE, and a write right behind the start is taken.
task automatic start_without_layer(int width, int height, int depth, string what);
  logic [19:0] base;
  write_while_busy(REMAINING_ADDRESS, 32'h0, {"REMAINING before a start ", what}, 1'b0);
  port.write_changed(REG_SHAPE_X, width);
  port.write_changed(REG_SHAPE_Y, height);
  port.write_changed(REG_SHAPE_Z, depth);
  port.post_expect(REG_STATUS, status_value(1'b0, 1'b1, 1'b1), {"STATUS after idle writes of the shape ", what});
  base = 20'(rng.next());
  port.post_write(REG_CTRL, 32'h1);
  port.post_write(REG_IN_BASE, 32'(base));
  port.post_expect(REG_STATUS, status_value(1'b0, 1'b1, 1'b0), {"STATUS after a start ", what});
  port.post_expect(REG_IN_BASE, 32'(base), {"IN_BASE written right after a start ", what});
  port.image[REG_IN_BASE] = 32'(base);
  sync_processor();
  dropped_expected = 1'b0;
endtask

// Phase of clk, as a fraction of its period after a rising edge, at which aimed requests rise. It keeps the
// cfg_clk edges of a request's first four cycles as far as can be from clk rising edges, so that every aimed
// request reaches the core domain after the same number of clk edges.
real aim_phase = 0.0;

function automatic real clk_phase(realtime when);
  real cycles;
  cycles = (when - last_clk_rise) / clk_period;
  return cycles - $floor(cycles);
endfunction

function automatic real quiet_request_phase();
  real best;
  real best_margin;
  real phase;
  real margin;
  real edge_phase;
  best = 0.0;
  best_margin = -1.0;
  for (int step = 0; step < 1000; step++) begin
    phase = step / 1000.0;
    margin = 0.5;
    for (int k = 0; k < 8; k++) begin
      edge_phase = phase + k * (CFG_PERIOD / 2.0) / clk_period;
      edge_phase = edge_phase - $floor(edge_phase);
      if (edge_phase < margin) margin = edge_phase;
      if (1.0 - edge_phase < margin) margin = 1.0 - edge_phase;
    end
    if (margin > best_margin) begin
      best_margin = margin;
      best = phase;
    end
  end
  return best;
endfunction

// With the processor idle, wait for the cfg_clk falling edge at which a posted access has its request rise at the
// aimed phase, one cfg_clk period later
task automatic wait_aimed_phase();
  real offset;
  do begin
    cfg_fall();
    offset = clk_phase($realtime + CFG_PERIOD) - aim_phase;
  end while (offset < -0.02 || offset > 0.02);
endtask

function automatic void check_aimed(string what);
  real offset;
  offset = clk_phase(request_rise_time) - aim_phase;
  if (offset < -0.021 || offset > 0.021)
    fail_now($sformatf(" %s: the request rose at phase %0.3f of clk, aimed at %0.3f", what, clk_phase(request_rise_time),
                       aim_phase));
endfunction

// One access at the end of a held one-voxel layer: a read of STATUS with DROPPED set, or a write of SHAPE_X with
// DROPPED clear. The layer's only result is released at the clk falling edge release_cycles after the request rose,
// so that the later the release, the earlier the access against the edge where BUSY falls. busy_seen tells whether
// the access was performed while BUSY read 1: the read returns the old STATUS, or the write is dropped.
task automatic access_at_finish(bit write, int release_cycles, output bit busy_seen);
  logic [31:0] data;
  logic [31:0] value;
  string what;
  hold_results = 1'b1;
  begin_layer(1'b0);
  if (!write) port.post_write(REMAINING_ADDRESS, 32'h0);
  sync_processor();
  dropped_expected = !write;
  while (res_valid !== 1'b1) clk_fall();

  value = 32'h100 + 32'(release_cycles);
  if (write) what = $sformatf("write of SHAPE_X with the result released %0d cycles after its request", release_cycles);
  else what = $sformatf("read of STATUS with the result released %0d cycles after its request", release_cycles);
  wait_aimed_phase();
  fork
    if (write) reg_write32(REG_SHAPE_X, value);
    else reg_read32(REG_STATUS, data);
    begin
      do clk_fall(); while (reg_req !== 1'b1);
      repeat (release_cycles) clk_fall();
      hold_results = 1'b0;
    end
  join
  check_aimed(what);
  while (!layer.complete()) clk_fall();

  busy_seen = 1'b0;
  if (write) begin
    reg_read32(REG_SHAPE_X, data);
    if (data === 32'(layer.width)) busy_seen = 1'b1;
    else if (data !== value) fail($sformatf(" %s: SHAPE_X reads %h, expected %h or %h", what, data, value, layer.width));
    port.image[REG_SHAPE_X] = data;
    dropped_expected = busy_seen;
    reg_expect(REG_STATUS, status_value(1'b0, 1'b1, busy_seen), {"STATUS after a ", what});
  end else begin
    if (data === status_value(1'b1, 1'b0, 1'b1)) busy_seen = 1'b1;
    else if (data !== status_value(1'b0, 1'b1, 1'b1))
      fail($sformatf(" %s: STATUS reads %h, expected %h or %h", what, data, status_value(1'b1, 1'b0, 1'b1),
                     status_value(1'b0, 1'b1, 1'b1)));
  end
  $display("%s: BUSY %0d, last result at edge %0d", what, busy_seen, layer.last_result_edge);
  finish_layer(1'b1);
endtask

task automatic expect_busy_seen(bit write, int release_cycles, bit expected);
  bit busy_seen;
  access_at_finish(write, release_cycles, busy_seen);
  if (busy_seen != expected)
    fail($sformatf(" an access (write %0d) with the result released %0d cycles after its request saw BUSY at %0d",
                   write, release_cycles, busy_seen));
endtask

// A layer whose results are held until rst_n abandons it, started with the settings as they stand after rst_n
task automatic start_abandoned_layer();
  layer = new();
  layer.in_base = 0;
  layer.out_base = 0;
  layer.head_batches = 1;
  layer.draw_weights(rng);
  layer.prepare();
  beats_accepted = 0;
  beats_expected = BEATS_PER_BATCH;
  first_ready_edge = -1;
  queue_weights(layer, 1);
  hold_results = 1'b1;
  clk_fall();
  layer_abandoned = 1'b0;
  layer_active = 1'b1;
  dropped_expected = 1'b0;
  reg_write32(REG_CTRL, 32'h1);
endtask

task automatic abandon_layer(string when);
  core_reset_pulse(0.4, CORE_RESET_CYCLES);
  while (core_in_reset) clk_fall();
  if (!layer_abandoned) fail($sformatf(" %s: the layer ended before rst_n", when));
  port.after_core_reset();
  reg_expect(REG_STATUS, 0, {"STATUS in the first access after rst_n ", when});
  flush_weights();
  hold_results = 1'b0;
endtask

// rst_n alone `delay` clk cycles after the request of a write while BUSY has risen. Whether the write is performed
// before the core domain enters reset, in the cycle that ends at that edge, or not at all, DROPPED reads 0 after.
task automatic core_reset_during_dropped_write(int delay);
  string what;
  what = $sformatf("rst_n %0d cycles into a write while BUSY", delay);
  start_abandoned_layer();
  wait_aimed_phase();
  fork
    reg_write32(REG_SHAPE_X, 32'h2AA);
    begin
      do clk_fall(); while (reg_req !== 1'b1);
      repeat (delay) clk_fall();
      core_reset_pulse(0.5, CORE_RESET_CYCLES);
    end
  join
  check_aimed(what);
  wait_core_out_of_reset();
  if (!layer_abandoned) fail($sformatf(" %s: the layer ended before rst_n", what));
  port.after_core_reset();
  port.post_expect(REG_STATUS, 0, {"STATUS after ", what});
  port.post_expect(REG_SHAPE_X, 1, {"SHAPE_X after ", what});
  sync_processor();
  flush_weights();
  hold_results = 1'b0;
endtask

// cfg_rst_n alone at a cfg_clk cycle of a write while BUSY. The core domain performs that write whole or not at
// all, so DROPPED is set exactly when it was performed: it must be if the write was acknowledged before the reset,
// and must not be if its request rose while the configuration domain was in reset. The layer runs on.
task automatic cfg_reset_during_dropped_write(int delay, real fraction);
  logic [31:0] status;
  bit acknowledged_before;
  bit raised_in_reset;
  string what;
  what = $sformatf("cfg_rst_n %0d cycles into a write while BUSY", delay);
  hold_results = 1'b1;
  start_layer(1'b0);
  fork
    begin
      repeat (delay < 0 ? -delay : 0) cfg_fall();
      reg_write32(REG_SHAPE_Y, 32'h2C3);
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
  reg_read32(REG_STATUS, status);
  if (!layer_active || layer_abandoned) fail($sformatf(" %s: the layer did not run on", what));
  if (status !== status_value(1'b1, 1'b0, 1'b0) && status !== status_value(1'b1, 1'b0, 1'b1))
    fail($sformatf(" %s: STATUS reads %h, expected %h or %h", what, status, status_value(1'b1, 1'b0, 1'b0),
                   status_value(1'b1, 1'b0, 1'b1)));
  else if (acknowledged_before && status[2] !== 1'b1)
    fail($sformatf(" %s: the write was acknowledged before the reset, but DROPPED is clear", what));
  else if (raised_in_reset && status[2] !== 1'b0)
    fail($sformatf(" %s: the request rose in reset, but DROPPED is set", what));
  reg_expect(REG_SHAPE_Y, setting_of(REG_SHAPE_Y), {"SHAPE_Y after ", what});
  dropped_expected = status[2];
  hold_results = 1'b0;
  finish_layer(1'b1);
endtask

// A write while BUSY whose request is high at the edge where the configuration domain leaves reset (high edge 1)
// is acknowledged without effect and leaves DROPPED clear; one that rises just after (high edge 2) is performed.
task automatic cfg_reset_before_dropped_write(int high_edges);
  hold_results = 1'b1;
  start_layer(1'b0);
  fork
    cfg_reset_pulse(0.5, CFG_RESET_CYCLES);
    begin
      do cfg_fall(); while (!cfg_in_reset);
      while (cfg_rst_n !== 1'b1 || cfg_high_edges < high_edges) cfg_fall();
      reg_write32(REG_SHAPE_Y, 32'h2C3);
    end
  join
  dropped_expected = high_edges > 1;
  reg_expect(REG_STATUS, status_value(1'b1, 1'b0, dropped_expected),
             $sformatf("STATUS after a write while BUSY that rose after high edge %0d of cfg_rst_n", high_edges));
  hold_results = 1'b0;
  finish_layer(1'b1);
endtask

// Every address one bit away from STATUS reads as after rst_n while DROPPED is set
task automatic expect_status_neighbours();
  logic [15:0] address;
  logic [31:0] expected;
  for (int k = 0; k < 16; k++) begin
    address = REG_STATUS ^ (16'(1) << k);
    if (address == REG_ID) expected = {24'h474345, 8'(LANES)};
    else if (address == REG_SHAPE_Z) expected = 1;
    else if (address[15:8] == REG_SHUFFLE[15:8]) expected = 32'(address[7:2]);
    else expected = 0;
    port.post_expect(address, expected, "address one bit away from STATUS while DROPPED is set");
  end
  sync_processor();
endtask

task automatic test_dropped();
  int channel;
  int handshake;
  int low;
  int high;
  int busy_edge;
  bit busy_seen;
  longint start_edge;
  logic [31:0] data;
  watchdog_cycles = 150000;
  aim_phase = quiet_request_phase();

  // Idle after reset: no write sets it
  port.post_expect(REG_STATUS, 0, "STATUS after reset");
  port.post_write(REG_CTRL, 32'hFFFF_FFFE);
  port.post_write(REG_STATUS, 32'hFFFF_FFFF);
  port.post_write(REG_ID, 32'h0);
  port.post_write(REMAINING_ADDRESS, 32'hFFFF_FFFF);
  port.post_write(16'h8100, 32'hFFFF_FFFF);
  port.post_write(REG_SHUFFLE + 16'd4, 32'h1);
  port.post_expect(REG_STATUS, 0, "STATUS after writes while idle");
  sync_processor();

  // One voxel, configured once. A write to each kind of register while BUSY.
  layer.draw(rng, 1, 1, 1);
  channel = 0;
  while (channel < CHANNELS - 1 && (layer.scale[channel] < 64 || layer.shift[channel] > 22)) channel++;
  write_while_busy(REG_CONFIG, {31'h0, !layer.relu}, "CONFIG", 1'b0);
  write_while_busy(REG_SHAPE_X, 32'h3, "SHAPE_X", 1'b0);
  write_while_busy(REG_SHAPE_Y, 32'h7, "SHAPE_Y", 1'b0);
  write_while_busy(REG_SHAPE_Z, 32'h0, "SHAPE_Z", 1'b0);
  write_while_busy(REG_IN_BASE, {12'h0, ~layer.in_base}, "IN_BASE", 1'b1);
  write_while_busy(REG_OUT_BASE, {12'h0, ~layer.out_base}, "OUT_BASE", 1'b0);
  write_while_busy(REG_CTRL, 32'h1, "CTRL with START at 1", 1'b1);
  write_while_busy(REG_CTRL, 32'h1, "CTRL with START at 1", 1'b0);
  write_while_busy(REG_CTRL, 32'hFFFF_FFFE, "CTRL with START at 0", 1'b0);
  write_while_busy(REG_ID, 32'h0, "ID", 1'b0);
  write_while_busy(REG_STATUS, 32'h0, "STATUS", 1'b0);
  write_while_busy(REMAINING_ADDRESS, 32'hFFFF_FFFF, "REMAINING", 1'b0);
  write_while_busy(REG_SHUFFLE + 16'd12, {26'h0, ~layer.shuffle[3]}, "SHUFFLE[3]", 1'b0);
  write_while_busy(REG_BIAS + 16'(4 * channel), {12'h0, ~layer.bias[channel]}, "BIAS", 1'b1);
  write_while_busy(REG_SCALE + 16'(4 * channel), {16'h0, ~layer.scale[channel]}, "SCALE", 1'b0);
  write_while_busy(REG_SHIFT + 16'(4 * channel), {27'h0, ~layer.shift[channel]}, "SHIFT", 1'b0);
  write_while_busy(16'h0028, 32'hFFFF_FFFF, "unnamed address 0028", 1'b0);
  write_while_busy(16'h00FC, 32'hFFFF_FFFF, "unnamed address 00FC", 1'b0);
  write_while_busy(16'h000A, 32'hFFFF_FFFF, "unnamed address 000A", 1'b0);
  write_while_busy(16'h0500, 32'hFFFF_FFFF, "unnamed address 0500", 1'b0);
  write_while_busy(16'h8100, 32'hFFFF_FFFF, "unnamed address 8100", 1'b1);
  write_while_busy(16'hFFFC, 32'hFFFF_FFFF, "unnamed address FFFC", 1'b0);

  // Idle accesses leave it set: reads, a CTRL write with START at 0, writing 0 to STATUS, settings
  port.post_expect(REG_STATUS, status_value(1'b0, 1'b1, 1'b1), "STATUS read again after the layer");
  port.post_write(REG_CTRL, 32'h0);
  port.post_expect(REG_STATUS, status_value(1'b0, 1'b1, 1'b1), "STATUS after a CTRL write with START at 0 while idle");
  port.post_write(REG_STATUS, 32'h0);
  port.post_expect(REG_STATUS, status_value(1'b0, 1'b1, 1'b1), "STATUS after writing 0 to STATUS while idle");
  port.post_write(REG_CONFIG, 32'(layer.relu));
  port.post_write(16'h0028, 32'h0);
  port.post_expect(REG_STATUS, status_value(1'b0, 1'b1, 1'b1), "STATUS after idle writes of settings");
  sync_processor();

  // Starts that run no layer clear it too
  start_without_layer(0, 1, 1, "with W = 0");
  start_without_layer(1, 0, 1, "with H = 0");
  start_without_layer(1, 1, 0, "with D = 0");
  start_without_layer(1023, 1023, 2, "over 2^20 voxels");

  // The edge where BUSY falls. A read of STATUS with the result released at once sees the layer finished, one
  // released after a whole access sees it busy, and the first release in between at which it sees BUSY puts the
  // read in the cycle that ends at that edge. Reads and writes cross the register port alike, so a write with that
  // release is performed in that cycle too and must be dropped. One cycle less, it is performed a cycle later and
  // must be taken.
  start_edge = edge_count;
  reg_read32(REG_ID, data);
  handshake = int'(edge_count - start_edge);
  expect_busy_seen(1'b0, 0, 1'b0);
  expect_busy_seen(1'b0, handshake, 1'b1);
  low = 0;
  high = handshake;
  while (high - low > 1) begin
    access_at_finish(1'b0, (low + high) / 2, busy_seen);
    if (busy_seen) high = (low + high) / 2;
    else low = (low + high) / 2;
  end
  busy_edge = high;
  $display("the first release at which a read of STATUS sees BUSY: %0d cycles after its request", busy_edge);
  expect_busy_seen(1'b1, busy_edge - 1, 1'b0);
  expect_busy_seen(1'b1, busy_edge, 1'b1);
  if (busy_edge >= 2) expect_busy_seen(1'b1, busy_edge - 2, 1'b0);
  expect_busy_seen(1'b1, busy_edge + 1, 1'b1);

  // cfg_rst_n alone in mid-layer keeps it, and a write that it cuts short sets it only if performed
  hold_results = 1'b1;
  start_layer(1'b0);
  reg_write32(REMAINING_ADDRESS, 32'h0);
  cfg_reset_pulse(0.5, CFG_RESET_CYCLES);
  wait_cfg_out_of_reset();
  reg_expect(REG_STATUS, status_value(1'b1, 1'b0, 1'b1), "STATUS after cfg_rst_n alone in mid-layer");
  dropped_expected = 1'b1;
  hold_results = 1'b0;
  finish_layer(1'b1);
  for (int delay = -3; delay < handshake / 7 + 2; delay++) cfg_reset_during_dropped_write(delay, 0.3 + 0.2 * (delay & 1));
  cfg_reset_before_dropped_write(1);
  cfg_reset_before_dropped_write(2);

  // rst_n alone in mid-layer clears it, and a write while BUSY that rst_n meets, at each cycle up to a few after the
  // one in which the write is performed, never leaves it set
  hold_results = 1'b1;
  start_layer(1'b0);
  reg_write32(REG_SHAPE_X, 32'h2);
  reg_expect(REG_STATUS, status_value(1'b1, 1'b0, 1'b1), "STATUS before rst_n alone in mid-layer");
  abandon_layer("in a layer that dropped a write");
  reg_write32(REG_SHAPE_X, 32'h2);
  reg_expect(REG_SHAPE_X, 32'h2, "SHAPE_X written while idle after rst_n");
  reg_expect(REG_STATUS, 0, "STATUS after a write while idle after rst_n");
  reg_write32(REG_SHAPE_X, 32'h1);
  for (int delay = 0; delay <= busy_edge + 4; delay++) core_reset_during_dropped_write(delay);

  // STATUS alone carries it
  start_abandoned_layer();
  reg_write32(REMAINING_ADDRESS, 32'h0);
  reg_expect(REG_STATUS, status_value(1'b1, 1'b0, 1'b1), "STATUS before reading its neighbours");
  expect_status_neighbours();
  abandon_layer("after the neighbours of STATUS");
endtask
