`timescale 1ns/1ps
// Testbench of the group tile on its own
//
// Inputs are driven at the falling clock edge and the outputs are sampled at the rising edge. The bench keeps its
// own copy of the banks, the channel parameters, the accumulators and the drain buffer, computed from the
// arithmetic of the plan, and predicts res_valid and res_data for every cycle from the first reset edge on.
module gce_tile_tb;
  import gce_pkg::*;

  localparam int RESET_CYCLES = 36;
  localparam int WATCHDOG_CYCLES = 120000;
  localparam int HISTORY = 64;
  localparam int MAX_REPORTED = 20;

  // A drain read driven in cycle k is taken at edge k + 1, and its result is registered REQUANT_LATENCY edges later
  localparam int RESULT_DELAY = REQUANT_LATENCY + 1;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [LANES-1:0] op_valid = '0;
  logic [2:0] op_slot = '0;
  logic op_first = 1'b0;
  logic op_last = 1'b0;
  logic op_bank = 1'b0;
  logic [32*LANES-1:0] op_data = '0;
  logic wgt_load = 1'b0;
  logic wgt_load_bank = 1'b0;
  logic [127:0] wgt_load_data = '0;
  logic relu_en = 1'b0;
  logic param_valid = 1'b0;
  logic [1:0] param_channel = '0;
  logic [1:0] param_field = '0;
  logic [19:0] param_data = '0;
  logic drain_valid = 1'b0;
  logic [LANE_BITS-1:0] drain_lane = '0;
  logic [2:0] drain_slot = '0;
  logic [1:0] drain_channel = '0;
  logic res_valid;
  logic [7:0] res_data;
  logic scan_en = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  gce_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .op_valid      (op_valid),
    .op_slot       (op_slot),
    .op_first      (op_first),
    .op_last       (op_last),
    .op_bank       (op_bank),
    .op_data       (op_data),
    .wgt_load      (wgt_load),
    .wgt_load_bank (wgt_load_bank),
    .wgt_load_data (wgt_load_data),
    .relu_en       (relu_en),
    .param_valid   (param_valid),
    .param_channel (param_channel),
    .param_field   (param_field),
    .param_data    (param_data),
    .drain_valid   (drain_valid),
    .drain_lane    (drain_lane),
    .drain_slot    (drain_slot),
    .drain_channel (drain_channel),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clock
  real period_ns;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
      #((period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  // Cycle k lies between rising edges k and k + 1. Inputs driven in cycle k are taken at edge k + 1.
  longint cycle = 0;
  int errors = 0;

  function automatic void error(input string message);
    errors++;
    if (errors <= MAX_REPORTED) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Reference arithmetic
  function automatic logic [7:0] requantize(input int accumulator, input int scale, input int shift,
                                            input bit relu);
    longint product;
    longint magnitude;
    longint result;
    product = longint'(accumulator) * longint'(scale);
    if (shift == 0) begin
      result = product;
    end else begin
      magnitude = (product < 0) ? -product : product;
      magnitude = (magnitude + (64'sd1 <<< (shift - 1))) >>> shift;
      result = (product < 0) ? -magnitude : magnitude;
    end
    if (result > 127) result = 127;
    if (result < -128) result = -128;
    if (relu && result < 0) result = 0;
    return 8'(result);
  endfunction

  // What the tile holds
  logic signed [7:0] weight_model [2][4][4];
  int bias_model [4];
  int scale_model [4];
  int shift_model [4];
  bit relu_model;
  int accumulator_model [LANES][SLOTS][4];
  int drain_model [LANES][SLOTS][4];
  bit drain_known [LANES][SLOTS];

  // Expected output, by cycle
  bit expected_valid [HISTORY];
  logic [7:0] expected_data [HISTORY];
  int expected_lane [HISTORY];
  string expected_name [HISTORY];

  typedef struct {
    int lane;
    int slot;
    longint ready;
  } drain_request_t;

  drain_request_t drain_queue [$];

  // Inputs of the next cycle, idle unless set
  logic [LANES-1:0] next_valid;
  logic [2:0] next_slot;
  logic next_first;
  logic next_last;
  logic next_bank;
  logic [32*LANES-1:0] next_data;
  logic next_load;
  logic next_load_bank;
  logic [127:0] next_load_data;
  logic next_param;
  logic [1:0] next_param_channel;
  logic [1:0] next_param_field;
  logic [19:0] next_param_data;

  task automatic clear_next();
    next_valid = '0;
    next_slot = '0;
    next_first = 1'b0;
    next_last = 1'b0;
    next_bank = 1'b0;
    next_data = '0;
    next_load = 1'b0;
    next_load_bank = 1'b0;
    next_load_data = '0;
    next_param = 1'b0;
    next_param_channel = '0;
    next_param_field = '0;
    next_param_data = '0;
  endtask

  // Statistics
  int results_checked = 0;
  int reset_cycles_checked = 0;
  int resets = 0;
  int resets_with_results_due = 0;
  int results_flushed = 0;
  int layers_completed = 0;
  int drain_channel_index = 0;
  bit rst_n_was_high = 1'b1;

  // Results that a reset edge flushed, by lane and by the number of edges still to go before their res_valid edge
  int flushed_by_stage [LANES][REQUANT_LATENCY];

  // One cycle of inputs. A cycle driven with the reset low still carries its traffic, because the tile's neighbours
  // go into reset at the same edge as the tile, and the model then drops it.
  task automatic tick(input bit in_reset);
    longint now;
    int read_lane;
    int read_slot;
    int read_channel;
    bit read;
    int sum;
    int flushed;
    @(negedge clk);
    now = cycle;

    read = 1'b0;
    read_lane = 0;
    read_slot = 0;
    read_channel = 0;
    if (drain_queue.size() > 0 && drain_queue[0].ready <= now) begin
      read = 1'b1;
      read_lane = drain_queue[0].lane;
      read_slot = drain_queue[0].slot;
      read_channel = drain_channel_index;
      if (drain_channel_index == 3) begin
        drain_channel_index = 0;
        void'(drain_queue.pop_front());
      end else begin
        drain_channel_index++;
      end
    end

    // Pins
    rst_n = !in_reset;
    op_valid = next_valid;
    op_slot = next_slot;
    op_first = next_first;
    op_last = next_last;
    op_bank = next_bank;
    op_data = next_data;
    wgt_load = next_load;
    wgt_load_bank = next_load_bank;
    wgt_load_data = next_load_data;
    param_valid = next_param;
    param_channel = next_param_channel;
    param_field = next_param_field;
    param_data = next_param_data;
    relu_en = relu_model;
    drain_valid = read;
    drain_lane = LANE_BITS'(read_lane);
    drain_slot = 3'(read_slot);
    drain_channel = 2'(read_channel);

    expected_valid[(now + RESULT_DELAY) % HISTORY] = 1'b0;

    if (in_reset) begin
      // Whatever is in flight is lost at the reset edge
      flushed = 0;
      for (int delay = 1; delay < RESULT_DELAY; delay++) begin
        if (expected_valid[(now + delay) % HISTORY]) begin
          flushed++;
          if (rst_n_was_high) flushed_by_stage[expected_lane[(now + delay) % HISTORY]][delay - 1]++;
        end
        expected_valid[(now + delay) % HISTORY] = 1'b0;
      end
      if (rst_n_was_high) begin
        resets++;
        if (flushed > 0) resets_with_results_due++;
        results_flushed += flushed;
      end
      drain_queue.delete();
      drain_channel_index = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot < SLOTS; slot++) drain_known[lane][slot] = 1'b0;
      end
    end else begin
      if (next_param) begin
        case (next_param_field)
          FIELD_BIAS: bias_model[next_param_channel] = int'($signed(next_param_data));
          FIELD_SCALE: scale_model[next_param_channel] = int'(next_param_data[15:0]);
          default: shift_model[next_param_channel] = int'(next_param_data[4:0]);
        endcase
      end

      if (next_load) begin
        for (int j = 0; j < 4; j++) begin
          for (int i = 0; i < 4; i++) weight_model[next_load_bank][j][i] = next_load_data[8 * (4 * j + i) +: 8];
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (next_valid[lane]) begin
          for (int j = 0; j < 4; j++) begin
            sum = 0;
            for (int i = 0; i < 4; i++) begin
              sum += int'(weight_model[next_bank][j][i]) * int'($signed(next_data[32 * lane + 8 * i +: 8]));
            end
            if (next_first) begin
              accumulator_model[lane][next_slot][j] = bias_model[j] + sum;
            end else if (next_last) begin
              drain_model[lane][next_slot][j] = accumulator_model[lane][next_slot][j] + sum;
            end else begin
              accumulator_model[lane][next_slot][j] += sum;
            end
          end
          if (next_last) begin
            // The operand register takes the token at edge now + 1 and the drain entry is written three edges
            // later, so the first read is driven in the cycle after that write
            drain_known[lane][next_slot] = 1'b1;
            drain_queue.push_back('{lane: lane, slot: int'(next_slot), ready: now + 4});
          end
        end
      end

      if (read) begin
        if (!drain_known[read_lane][read_slot]) error($sformatf("bench read lane %0d slot %0d before its drain write",
                                                               read_lane, read_slot));
        expected_valid[(now + RESULT_DELAY) % HISTORY] = 1'b1;
        expected_lane[(now + RESULT_DELAY) % HISTORY] = read_lane;
        expected_data[(now + RESULT_DELAY) % HISTORY] =
            requantize(drain_model[read_lane][read_slot][read_channel], scale_model[read_channel],
                       shift_model[read_channel], relu_model);
        expected_name[(now + RESULT_DELAY) % HISTORY] =
            $sformatf("lane %0d slot %0d channel %0d (sum %0d, scale %0d, shift %0d, relu %0d)", read_lane,
                      read_slot, read_channel, drain_model[read_lane][read_slot][read_channel],
                      scale_model[read_channel], shift_model[read_channel], relu_model);
      end
    end
    rst_n_was_high = !in_reset;
    clear_next();
  endtask

  // Output checks, from the cycle after the first reset edge on
  bit armed = 1'b0;

  always @(posedge clk) begin
    int index;
    index = int'(cycle % HISTORY);
    if (armed) begin
      if (res_valid !== expected_valid[index]) begin
        if (expected_valid[index]) error($sformatf("res_valid low, expected %s", expected_name[index]));
        else if (!rst_n) error("res_valid high while the tile is in reset");
        else error("res_valid high with no drain read due");
      end else if (res_valid) begin
        if (res_data !== expected_data[index]) begin
          error($sformatf("res_data %0d, expected %0d for %s", $signed(res_data), $signed(expected_data[index]),
                          expected_name[index]));
        end
        results_checked++;
      end
      if (!rst_n) reset_cycles_checked++;
    end
    if (!rst_n) armed = 1'b1;
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog: no verdict after %0d cycles", WATCHDOG_CYCLES);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Layers
  //
  // A layer writes the twelve channel parameters, loads the first tap's bank and runs its batches with a token in
  // every cycle, the slot inner and the tap outer. The next tap's bank is loaded during slot 4 of the current tap.
  // Each tap 26 token queues the drain reads of its slot, which overlap the next batch as they do in the engine.
  // A layer given an abort cycle goes into reset at that cycle of the layer and stops there.
  typedef enum int {
    LAYER_RANDOM,
    LAYER_SMALL,
    LAYER_FULL_SCALE
  } layer_kind_t;

  int layer_cycle;
  int abort_at;
  bit aborted;
  int tap_count;

  task automatic advance();
    if (aborted) begin
      clear_next();
      return;
    end
    if (layer_cycle == abort_at) begin
      tick(1'b1);
      repeat (RESET_CYCLES - 1) tick(1'b1);
      aborted = 1'b1;
      tap_count = 0;
    end else begin
      tick(1'b0);
    end
    layer_cycle++;
  endtask

  function automatic logic [127:0] tap_weights(input layer_kind_t kind);
    logic [127:0] weights;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        case (kind)
          LAYER_SMALL: weights[8 * (4 * j + i) +: 8] = 8'($signed($urandom_range(15)) - 8);
          LAYER_FULL_SCALE: weights[8 * (4 * j + i) +: 8] = (j % 2 == 0) ? 8'h80 : 8'h7f;
          default: weights[8 * (4 * j + i) +: 8] = 8'($urandom);
        endcase
      end
    end
    return weights;
  endfunction

  function automatic logic [32*LANES-1:0] token_data(input layer_kind_t kind);
    logic [32*LANES-1:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 4; i++) begin
        case (kind)
          LAYER_SMALL: data[32 * lane + 8 * i +: 8] = 8'($signed($urandom_range(15)) - 8);
          LAYER_FULL_SCALE: data[32 * lane + 8 * i +: 8] = (lane % 2 == 0) ? 8'h80 : 8'h7f;
          default: data[32 * lane + 8 * i +: 8] = 8'($urandom);
        endcase
      end
      // Padded input voxel
      if (kind != LAYER_FULL_SCALE && $urandom_range(7) == 0) data[32 * lane +: 32] = '0;
    end
    return data;
  endfunction

  task automatic write_parameters(input layer_kind_t kind);
    int bias [4];
    int scale [4];
    int shift [4];
    for (int j = 0; j < 4; j++) begin
      case (kind)
        LAYER_SMALL: begin
          bias[j] = $signed($urandom_range(4000)) - 2000;
          scale[j] = $urandom_range(4, 1);
          shift[j] = $urandom_range(6);
        end
        LAYER_FULL_SCALE: begin
          bias[j] = (j == 0 || j == 3) ? 524287 : -524288;
          scale[j] = (j < 2) ? 65535 : (j == 2) ? 1 : 0;
          shift[j] = (j < 2) ? 31 : (j == 2) ? 0 : 5;
        end
        default: begin
          bias[j] = $signed($urandom_range(1048575)) - 524288;
          scale[j] = $urandom_range(65535);
          shift[j] = (j == 0) ? $urandom_range(31) : $urandom_range(28, 18);
        end
      endcase
    end
    for (int j = 0; j < 4; j++) begin
      next_param = 1'b1;
      next_param_channel = 2'(j);
      next_param_field = FIELD_BIAS;
      next_param_data = 20'(bias[j]);
      advance();
      next_param = 1'b1;
      next_param_channel = 2'(j);
      next_param_field = FIELD_SCALE;
      next_param_data = 20'(scale[j]);
      advance();
      next_param = 1'b1;
      next_param_channel = 2'(j);
      next_param_field = FIELD_SHIFT;
      next_param_data = 20'(shift[j]);
      advance();
    end
  endtask

  task automatic run_layer(input layer_kind_t kind, input int batches, input bit relu, input int abort_cycle);
    logic [LANES-1:0] slot_valid [SLOTS];
    int wait_cycles;
    layer_cycle = 0;
    abort_at = abort_cycle;
    aborted = 1'b0;

    // Parameters and the first tap's bank
    relu_model = relu;
    write_parameters(kind);
    next_load = 1'b1;
    next_load_bank = 1'(tap_count % 2);
    next_load_data = tap_weights(kind);
    advance();
    repeat (3) advance();

    for (int batch = 0; batch < batches; batch++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_valid[slot] = '1;
        // The last batch of a small layer ends inside the volume for lane 0 only
        if (kind == LAYER_SMALL && batch == batches - 1 && slot >= 5) slot_valid[slot] = LANES'(1);
      end
      for (int tap = 0; tap < TAPS; tap++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          next_valid = slot_valid[slot];
          next_slot = 3'(slot);
          next_first = (tap == 0);
          next_last = (tap == TAPS - 1);
          next_bank = 1'(tap_count % 2);
          next_data = token_data(kind);
          if (slot == 4 && !(batch == batches - 1 && tap == TAPS - 1)) begin
            next_load = 1'b1;
            next_load_bank = 1'((tap_count + 1) % 2);
            next_load_data = tap_weights(kind);
          end
          advance();
          if (aborted) return;
        end
        tap_count++;
      end
    end

    // Drain what is left
    wait_cycles = 0;
    while (drain_queue.size() > 0 || wait_cycles < RESULT_DELAY + 2) begin
      if (drain_queue.size() == 0) wait_cycles++;
      advance();
      if (aborted) return;
    end
    layers_completed++;
  endtask

  // Reset at the tile's own level, at the specified minimum length, with idle inputs
  task automatic reset_tile();
    clear_next();
    repeat (RESET_CYCLES) tick(1'b1);
    tap_count = 0;
  endtask

  // Cycle of a layer where the first drain read of slot 0 is driven: twelve parameter writes, four cycles from the
  // first bank load to the first token, 26 taps of 8 slots, then four cycles to the drain entry
  localparam int FIRST_DRAIN_CYCLE = 12 + 4 + (TAPS - 1) * SLOTS + 4;

  // A whole batch drains in one burst of reads, four for each lane and slot
  localparam int DRAIN_BURST_CYCLES = 4 * LANES * SLOTS;

  initial begin
    int seed;
    int results_before;
    int random_resets;
    int burst_errors;
    int burst_resets;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int index = 0; index < HISTORY; index++) expected_valid[index] = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) drain_known[lane][slot] = 1'b0;
    end
    relu_model = 1'b0;
    tap_count = 0;
    clear_next();

    // The rounding example of the plan, and a tie on each side of zero
    if (requantize(-3, 1, 1, 1'b0) != 8'hfe) error("bench requantizer: -3 >> 1 is not -2");
    if (requantize(5, 1, 1, 1'b0) != 8'h03) error("bench requantizer: 5 >> 1 is not 3");
    if (requantize(-5, 3, 0, 1'b1) != 8'h00) error("bench requantizer: ReLU of -15 is not 0");

    // From the start state, whatever it is
    repeat (3) tick(1'b0);
    reset_tile();

    // Layers checked bit-exact, the first one taking its first parameter in the first cycle after the reset
    run_layer(LAYER_RANDOM, 2, 1'b0, -1);
    run_layer(LAYER_SMALL, 2, 1'b1, -1);
    run_layer(LAYER_FULL_SCALE, 1, 1'b0, -1);
    run_layer(LAYER_FULL_SCALE, 1, 1'b1, -1);
    run_layer(LAYER_RANDOM, 1, 1'b1, -1);
    if (layers_completed != 5) error("the layers before the resets did not complete");

    // Reset at each cycle of the start of a drain, so that every requantizer stage holds a result in one of them,
    // then a whole layer from the first cycle after the release
    for (int offset = 0; offset <= REQUANT_LATENCY + 6; offset++) begin
      results_before = results_checked;
      run_layer(LAYER_RANDOM, 1, offset[0], FIRST_DRAIN_CYCLE + offset);
      if (!aborted) error("a reset in the drain did not happen");
      if (offset > RESULT_DELAY && results_checked == results_before) error("no result before the reset");
      run_layer(LAYER_SMALL, 1, 1'b1, -1);
    end

    // Resets at random cycles of a layer, with tokens, bank loads, parameters and drain reads in flight
    random_resets = 8;
    for (int count = 0; count < random_resets; count++) begin
      run_layer(count[0] ? LAYER_SMALL : LAYER_RANDOM, 2, count[1],
                $urandom_range(FIRST_DRAIN_CYCLE + SLOTS * TAPS + 8 * LANES * 4));
      if (!aborted) error("a reset in the layer did not happen");
      run_layer(LAYER_RANDOM, 1, 1'b0, -1);
    end

    // Reset at each cycle of a whole drain burst and of the requantizer's tail after it, while the next batch's tokens
    // run, then a whole layer from the first cycle after the release. Every read of the burst is taken before one of
    // these reset edges, so each of its results is flushed once from every stage, the last one included.
    burst_errors = errors;
    burst_resets = DRAIN_BURST_CYCLES + REQUANT_LATENCY;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int stage = 0; stage < REQUANT_LATENCY; stage++) flushed_by_stage[lane][stage] = 0;
    end
    for (int offset = 0; offset < burst_resets; offset++) begin
      results_before = results_checked;
      run_layer(LAYER_RANDOM, 2, offset[0], FIRST_DRAIN_CYCLE + offset);
      if (!aborted) error("a reset in the drain burst did not happen");
      if (offset > RESULT_DELAY && results_checked == results_before) error("no result before the reset");
      run_layer(offset[1] ? LAYER_SMALL : LAYER_RANDOM, 1, offset[1], -1);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int stage = 0; stage < REQUANT_LATENCY; stage++) begin
        if (flushed_by_stage[lane][stage] != 4 * SLOTS) begin
          error($sformatf("drain burst: %0d of %0d results of lane %0d flushed %0d edges before their res_valid edge",
                          flushed_by_stage[lane][stage], 4 * SLOTS, lane, stage));
        end
      end
    end
    $display("tile: drain burst of %0d reads, resets at %0d offsets, %0d errors", DRAIN_BURST_CYCLES, burst_resets,
             errors - burst_errors);

    // A reset from idle, then one more layer
    reset_tile();
    run_layer(LAYER_RANDOM, 1, 1'b0, -1);
    repeat (4) tick(1'b0);

    $display("tile: %0d layers completed, %0d results checked", layers_completed, results_checked);
    $display("tile: %0d resets of %0d cycles, %0d with results in the requantizer (%0d flushed), %0d cycles in reset checked",
             resets, RESET_CYCLES, resets_with_results_due, results_flushed, reset_cycles_checked);
    if (layers_completed != 5 + (REQUANT_LATENCY + 7) + random_resets + burst_resets + 1) begin
      error("not every layer completed");
    end
    if (resets_with_results_due < REQUANT_LATENCY + 6) error("too few resets with results in the requantizer");
    if (results_checked < 1000) error("too few results checked");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("tile: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
