`timescale 1ns/1ps
// One long layer at the sustained rate, checked bit-exact, for the layer power figure
//
// Inputs are driven at the falling clock edge and ports are sampled at the rising edge, as in gce_tb. The buffer,
// weight source and result sink never hold back, so the engine runs at its own rate from start to finish.
module gce_layer_tb;
  import gce_pkg::*;
  import gce_tb_pkg::*;

  localparam realtime CFG_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 100;
  localparam int SETTLE_CYCLES = 64;
  localparam int ACK_TIMEOUT = 120;
  localparam longint WATCHDOG_CYCLES = 60000;
  localparam int LAYER_WIDTH = 16;
  localparam int LAYER_HEIGHT = 8;
  localparam int LAYER_DEPTH = 6;
  localparam int STEADY_MIN_CYCLES = 8000;

  // Ports
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic act_req_valid;
  logic act_req_ready = 1'b1;
  logic [20*LANES-1:0] act_req_addr;
  logic [LANES-1:0] act_req_lane;
  logic act_ret_valid = 1'b0;
  logic [384*LANES-1:0] act_ret_data = '0;
  logic wgt_valid = 1'b0;
  logic wgt_ready;
  logic [255:0] wgt_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [383:0] res_data;
  logic [19:0] res_addr;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [GCE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [GCE_SCAN_CHAINS-1:0] scan_out;

  gce_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .act_req_valid (act_req_valid),
    .act_req_ready (act_req_ready),
    .act_req_addr  (act_req_addr),
    .act_req_lane  (act_req_lane),
    .act_ret_valid (act_ret_valid),
    .act_ret_data  (act_ret_data),
    .wgt_valid     (wgt_valid),
    .wgt_ready     (wgt_ready),
    .wgt_data      (wgt_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_addr      (res_addr),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  real period_ns;
  realtime clk_high;
  realtime clk_low;
  bit clocks_set = 1'b0;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.666;
    period_ps = int'(period_ns * 1000.0);
    clk_high = (period_ps / 2) / 1000.0;
    clk_low = (period_ps - period_ps / 2) / 1000.0;
    clocks_set = 1'b1;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  // The configuration clock starts off the core clock's edges
  initial begin
    #(1.3);
    forever begin
      #(CFG_PERIOD / 2) cfg_clk = 1'b1;
      #(CFG_PERIOD / 2) cfg_clk = 1'b0;
    end
  end

  // Verdict
  int errors = 0;
  longint edge_count = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, clk edge %0d:%s", $realtime, edge_count, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: layer stopped after %0d errors", errors);
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic void fail_now(string message);
    errors++;
    $display("ERROR at %0.3f ns, clk edge %0d:%s", $realtime, edge_count, message);
    $display("BENCH FAIL: layer could not go on");
    $fatal(1, "test aborted");
  endfunction

  // Bench state
  Rng rng = new(1);
  Layer layer = new();
  RegisterPort port = new();
  bit layer_active = 1'b0;
  longint beats_accepted = 0;
  longint beats_expected = 0;
  realtime first_write_time [];

  // Buffer, weight source and result sink, driven at the falling edge for the next rising edge
  bit return_due [8] = '{default: 1'b0};
  logic [384*LANES-1:0] return_data [8];
  logic [255:0] beat_queue [$];
  bit weight_taken = 1'b0;

  always @(negedge clk) begin
    int slot;
    logic [383:0] noise;

    // Read returns, exactly RETURN_LATENCY edges after acceptance
    slot = int'((edge_count + 1) % 8);
    if (return_due[slot]) begin
      act_ret_valid = 1'b1;
      act_ret_data = return_data[slot];
      return_due[slot] = 1'b0;
    end else begin
      act_ret_valid = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        noise = rng.voxel();
        act_ret_data[384*lane +: 384] = noise;
      end
    end

    // Weight source, which holds its beat until the beat is taken
    if (weight_taken) begin
      void'(beat_queue.pop_front());
      wgt_valid = 1'b0;
      weight_taken = 1'b0;
    end
    if (!wgt_valid) begin
      if (beat_queue.size() > 0) begin
        wgt_valid = 1'b1;
        wgt_data = beat_queue[0];
      end else begin
        wgt_data = rng.beat();
      end
    end
  end

  // Return data in pin order: bank b of lane l at [32(Lb + l) +: 32]
  function automatic void schedule_return(longint edge_number);
    logic [383:0] word;
    int slot;
    slot = int'((edge_number + RETURN_LATENCY) % 8);
    if (return_due[slot]) fail(" two returns fall on one edge");
    for (int lane = 0; lane < LANES; lane++) begin
      word = act_req_lane[lane] === 1'b1 ? layer.read_word(act_req_addr[20*lane +: 20], rng) : rng.voxel();
      for (int b = 0; b < BANKS; b++) return_data[slot][32*(LANES*b + lane) +: 32] = word[32*b +: 32];
    end
    return_due[slot] = 1'b1;
  endfunction

  // Port checks at the rising edge
  bit previous_request_waits = 1'b0;
  logic [20*LANES-1:0] previous_request_addr;
  logic [LANES-1:0] previous_request_lane;
  bit previous_result_waits = 1'b0;
  logic [383:0] previous_result_data;
  logic [19:0] previous_result_addr;

  always @(posedge clk) begin
    string problems;
    int batch;
    edge_count++;
    if (edge_count == WATCHDOG_CYCLES) fail_now($sformatf(" watchdog: no verdict after %0d clk cycles", edge_count));

    if (edge_count > CORE_RESET_CYCLES) begin
      if ($isunknown({act_req_valid, wgt_ready, res_valid}))
        fail($sformatf(" unknown handshake output: act_req_valid %b wgt_ready %b res_valid %b", act_req_valid, wgt_ready,
                       res_valid));
      if (!layer_active && (act_req_valid === 1'b1 || wgt_ready === 1'b1 || res_valid === 1'b1))
        fail($sformatf(" act_req_valid %b wgt_ready %b res_valid %b with no layer running", act_req_valid, wgt_ready,
                       res_valid));
      if (previous_request_waits &&
          (act_req_valid !== 1'b1 || act_req_addr !== previous_request_addr || act_req_lane !== previous_request_lane))
        fail(" act_req_valid, act_req_addr or act_req_lane changed before the transfer");
      if (previous_result_waits &&
          (res_valid !== 1'b1 || res_data !== previous_result_data || res_addr !== previous_result_addr))
        fail(" res_valid, res_data or res_addr changed before the transfer");
    end

    // Transfers at this edge
    if (act_req_valid === 1'b1 && act_req_ready) begin
      schedule_return(edge_count);
      if (layer_active) begin
        problems = layer.check_request(act_req_lane, act_req_addr);
        if (problems != "") fail(problems);
      end
    end
    if (wgt_valid && wgt_ready === 1'b1) begin
      weight_taken = 1'b1;
      beats_accepted++;
      if (beats_accepted > beats_expected)
        fail($sformatf(" weight beat %0d accepted, the layer takes %0d", beats_accepted, beats_expected));
    end
    if (res_valid === 1'b1 && res_ready && layer_active) begin
      problems = layer.check_result(res_addr, res_data, edge_count);
      if (problems != "") fail(problems);
      batch = layer.output_index(res_addr) / BATCH_VOXELS;
      if (batch < first_write_time.size() && first_write_time[batch] < 0) first_write_time[batch] = $realtime;
    end

    previous_request_waits = act_req_valid === 1'b1 && !act_req_ready;
    previous_request_addr = act_req_addr;
    previous_request_lane = act_req_lane;
    previous_result_waits = res_valid === 1'b1 && !res_ready;
    previous_result_data = res_data;
    previous_result_addr = res_addr;
  end

  // Register port, driven at the falling cfg_clk edge
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge cfg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : '0;
    reg_req = 1'b1;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACK_TIMEOUT)
        fail_now($sformatf(" no reg_ack for the %s of %h within %0d cfg_clk cycles", write ? "write" : "read",
                           address, ACK_TIMEOUT));
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req = 1'b0;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) fail_now($sformatf(" reg_ack stays high after the request for %h fell", address));
    end while (reg_ack !== 1'b0);
  endtask

  // Every access that the register image has queued
  task automatic run_port();
    logic [31:0] data;
    while (port.write.size() > 0) begin
      reg_access(port.write[0], port.address[0], port.data[0], data);
      if (port.check[0] && data !== port.data[0])
        fail($sformatf(" %s: register %h reads %h, expected %h", port.what[0], port.address[0], data, port.data[0]));
      void'(port.write.pop_front());
      void'(port.address.pop_front());
      void'(port.data.pop_front());
      void'(port.check.pop_front());
      void'(port.what.pop_front());
    end
  endtask

  // Sequence
  initial begin : stimulus
    string test;
    logic [31:0] status;
    int full_batches;
    longint steady_cycles;
    real steady;
    longint poll_start;

    if (!$value$plusargs("test=%s", test)) test = "layer";
    if (test != "layer") fail_now($sformatf(" unknown test %s", test));
    wait (clocks_set);
    $display("test layer, clk period %0.3f ns", clk_low + clk_high);

    // Both resets, longer than either minimum
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    // Layer registers, weights and input volume
    layer.draw(rng, LAYER_WIDTH, LAYER_HEIGHT, LAYER_DEPTH);
    port.configure(layer);
    port.post_expect(REG_STATUS, 0, "STATUS before START");
    run_port();
    layer.prepare();
    full_batches = layer.voxels() / BATCH_VOXELS;
    if (full_batches < 3) fail_now(" the layer needs at least three full batches");
    first_write_time = new[layer.batches()];
    foreach (first_write_time[b]) first_write_time[b] = -1;
    beats_expected = BEATS_PER_BATCH * layer.batches();
    for (int b = 0; b < layer.batches(); b++)
      for (int tap = 0; tap < TAPS; tap++)
        for (int number = 0; number < BEATS_PER_TAP; number++) beat_queue.push_back(layer.beat(tap, number));

    // Start, then wait for the last result and DONE
    @(negedge clk);
    layer_active = 1'b1;
    port.post_write(REG_CTRL, 1);
    port.post_expect(REG_STATUS, 1, "STATUS after START");
    run_port();
    poll_start = edge_count;
    while (!layer.complete()) begin
      @(negedge clk);
      if (edge_count - poll_start > 2 * TAPS * SLOTS * layer.batches())
        fail_now($sformatf(" %0d of %0d results, %0d of %0d beats, %0d requests to come after %0d cycles",
                           layer.results_seen, layer.voxels(), beats_accepted, beats_expected,
                           layer.request_lanes.size(), edge_count - poll_start));
    end
    reg_access(1'b0, REG_STATUS, '0, status);
    if (status !== 32'h2) fail($sformatf(" STATUS reads %h after the last result, expected DONE", status));
    repeat (8) @(negedge clk);
    layer_active = 1'b0;
    repeat (16) @(negedge clk);
    if (layer.request_lanes.size() != 0)
      fail($sformatf(" %0d scheduled read requests not made", layer.request_lanes.size()));
    if (beats_accepted != beats_expected)
      fail($sformatf(" the layer took %0d weight beats, expected %0d", beats_accepted, beats_expected));

    // Steady state: from the first result write of batch 1 to that of the last full batch
    steady_cycles = layer.first_write[full_batches - 1] - layer.first_write[1];
    steady = real'(steady_cycles) / (SLOTS * (full_batches - 2));
    $display("layer %0dx%0dx%0d: %0d batches, %0d requests, %0d beats, steady state from edge %0d to %0d",
             layer.width, layer.height, layer.depth, layer.batches(), layer.requests_seen, beats_accepted,
             layer.first_write[1], layer.first_write[full_batches - 1]);
    if (steady < 26.995 || steady > 27.005)
      fail($sformatf(" the steady state takes %0.3f cycles per output voxel per lane, not 27", steady));
    if (steady_cycles < STEADY_MIN_CYCLES)
      fail($sformatf(" the steady state spans %0d cycles, fewer than %0d", steady_cycles, STEADY_MIN_CYCLES));
    $display("FIGURE cycles_per_voxel %0.2f", steady);
    $display("FIGURE layer_start_ns %0.3f", first_write_time[1]);
    $display("FIGURE layer_end_ns %0.3f", first_write_time[full_batches - 1]);
    $display("FIGURE layer_cycles %0d", steady_cycles);

    if (errors > 0) begin
      $display("BENCH FAIL: layer with %0d errors", errors);
      $fatal(1, "layer failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
