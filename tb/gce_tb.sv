`timescale 1ns/1ps
// Self-checking top-level testbench of the engine
//
// Every input is driven at a falling clock edge and every port is sampled in always blocks at the rising edge, so
// that the bench sees the values from before the edge in any simulator. Processes wait only for falling edges.
module gce_tb;
  import gce_pkg::*;
  import gce_tb_pkg::*;

  localparam int ACK_TIMEOUT = 120;
  localparam realtime CFG_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 36;
  localparam int CFG_RESET_CYCLES = 4;

  // Ports
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n;
  logic cfg_rst_n;
  logic act_req_valid;
  logic act_req_ready;
  logic [20*LANES-1:0] act_req_addr;
  logic [LANES-1:0] act_req_lane;
  logic act_ret_valid;
  logic [384*LANES-1:0] act_ret_data;
  logic wgt_valid;
  logic wgt_ready;
  logic [255:0] wgt_data;
  logic res_valid;
  logic res_ready;
  logic [383:0] res_data;
  logic [19:0] res_addr;
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [GCE_SCAN_CHAINS-1:0] scan_in;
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


  // ---------------------------------------------------------------------------------------------------------------
  // Clocks

  real period_ns;
  realtime clk_high;
  realtime clk_low;
  realtime clk_period;
  realtime cfg_phase;
  bit clocks_set = 1'b0;
  bit phase_set = 1'b0;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    period_ps = int'(period_ns * 1000.0);
    clk_high = (period_ps / 2) / 1000.0;
    clk_low = (period_ps - period_ps / 2) / 1000.0;
    clk_period = period_ps / 1000.0;
    clocks_set = 1'b1;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    wait (phase_set);
    #(cfg_phase) cfg_clk = 1'b0;
    forever begin
      #(CFG_PERIOD / 2) cfg_clk = 1'b1;
      #(CFG_PERIOD / 2) cfg_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Reset domains
  //
  // A domain enters reset at the third rising edge after its reset falls and leaves it at the third rising edge
  // after the reset rises. The edges are counted here, and every check refers to these edge numbers.

  longint edge_count = 0;
  longint cfg_edge_count = 0;
  bit core_in_reset = 1'b0;
  bit cfg_in_reset = 1'b0;
  bit core_reset_seen = 1'b0;
  bit cfg_reset_seen = 1'b0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int cfg_low_edges = 0;
  int cfg_high_edges = 0;
  longint core_enter_edge = -1;
  longint cfg_enter_edge = -1;
  realtime cfg_enter_time = 0;
  realtime cfg_leave_time = 0;
  realtime last_clk_rise = 0;
  realtime last_cfg_rise = 0;
  bit layer_active = 1'b0;
  bit layer_abandoned = 1'b0;
  bit dropped_expected = 1'b0;

  // ---------------------------------------------------------------------------------------------------------------
  // Verdict

  int errors = 0;
  string test_name;
  longint watchdog_cycles = 200000;
  longint test_start_edge = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t, clk edge %0d, cfg_clk edge %0d:%s", $realtime, edge_count, cfg_edge_count, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, errors);
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic void fail_now(string message);
    errors++;
    $display("ERROR at %0t, clk edge %0d, cfg_clk edge %0d:%s", $realtime, edge_count, cfg_edge_count, message);
    $display("BENCH FAIL: %s could not go on", test_name);
    $fatal(1, "test aborted");
  endfunction

  initial begin
    wait (clocks_set);
    forever begin
      #(clk_period * 1000);
      if (edge_count - test_start_edge > watchdog_cycles)
        fail_now($sformatf(" watchdog: no verdict after %0d clk cycles", edge_count - test_start_edge));
    end
  end

  task automatic core_domain_edge();
    if (!rst_n) begin
      core_high_edges = 0;
      core_low_edges++;
      if (core_low_edges == 3 && !core_in_reset) begin
        core_in_reset = 1'b1;
        core_reset_seen = 1'b1;
        core_enter_edge = edge_count;
        dropped_expected = 1'b0;
        if (layer_active) begin
          layer_active = 1'b0;
          layer_abandoned = 1'b1;
        end
      end
    end else begin
      core_low_edges = 0;
      if (core_in_reset) begin
        core_high_edges++;
        if (core_high_edges == 3) core_in_reset = 1'b0;
      end
    end
  endtask

  task automatic cfg_domain_edge();
    if (!cfg_rst_n) begin
      cfg_high_edges = 0;
      cfg_low_edges++;
      if (cfg_low_edges == 3 && !cfg_in_reset) begin
        cfg_in_reset = 1'b1;
        cfg_reset_seen = 1'b1;
        cfg_enter_edge = cfg_edge_count;
        cfg_enter_time = $realtime;
      end
    end else begin
      cfg_low_edges = 0;
      if (cfg_in_reset) begin
        cfg_high_edges++;
        if (cfg_high_edges == 3) begin
          cfg_in_reset = 1'b0;
          cfg_leave_time = $realtime;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Bench state

  Rng rng = new(1);
  Layer layer = new();
  RegisterPort port = new();
  longint beats_accepted = 0;
  longint beats_expected = 0;
  longint first_ready_edge = -1;

  // ---------------------------------------------------------------------------------------------------------------
  // Buffer, weight source and result sink, driven at the falling edge for the next rising edge

  int request_ready_percent = 100;
  int result_ready_percent = 100;
  int weight_gap_percent = 0;
  int long_stall_percent = 0;
  int request_stall = 0;
  int result_stall = 0;
  bit hold_results = 1'b0;
  bit return_due [8] = '{default: 1'b0};
  logic [384*LANES-1:0] return_data [8];
  logic [255:0] beat_queue [$];
  bit weight_taken = 1'b0;
  bit weight_flush = 1'b0;

  function automatic bit ready_draw(int percent, ref int stall);
    if (stall > 0) begin
      stall--;
      return 1'b0;
    end
    if (percent < 100 && rng.chance(long_stall_percent)) begin
      stall = rng.range(10, 60);
      return 1'b0;
    end
    return rng.chance(percent);
  endfunction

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
    act_req_ready = ready_draw(request_ready_percent, request_stall);

    // Weight source, which holds its beat until the beat is taken or flushed
    if (weight_taken) begin
      void'(beat_queue.pop_front());
      wgt_valid = 1'b0;
      weight_taken = 1'b0;
    end
    if (weight_flush) begin
      beat_queue.delete();
      wgt_valid = 1'b0;
      weight_flush = 1'b0;
    end
    if (!wgt_valid) begin
      if (beat_queue.size() > 0 && !rng.chance(weight_gap_percent)) begin
        wgt_valid = 1'b1;
        wgt_data = beat_queue[0];
      end else begin
        wgt_data = rng.beat();
      end
    end

    // Result sink
    res_ready = hold_results ? 1'b0 : ready_draw(result_ready_percent, result_stall);
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Port checks at the rising edge

  bit previous_request_waits = 1'b0;
  logic [20*LANES-1:0] previous_request_addr;
  logic [LANES-1:0] previous_request_lane;
  bit previous_result_waits = 1'b0;
  logic [383:0] previous_result_data;
  logic [19:0] previous_result_addr;

  // Return data in pin order: bank b of lane l at [32(Lb + l) +: 32]
  function automatic void schedule_return(longint edge_number);
    logic [383:0] word;
    int slot;
    slot = int'((edge_number + RETURN_LATENCY) % 8);
    if (return_due[slot]) fail(" two returns fall on one edge");
    for (int lane = 0; lane < LANES; lane++) begin
      word = act_req_lane[lane] === 1'b1 && layer_active ? layer.read_word(act_req_addr[20*lane +: 20], rng) : rng.voxel();
      for (int b = 0; b < BANKS; b++) return_data[slot][32*(LANES*b + lane) +: 32] = word[32*b +: 32];
    end
    return_due[slot] = 1'b1;
  endfunction

  always @(posedge clk) begin
    string problems;
    edge_count++;
    last_clk_rise = $realtime;

    if (core_reset_seen) begin
      if ($isunknown({act_req_valid, wgt_ready, res_valid}))
        fail($sformatf(" unknown handshake output: act_req_valid %b wgt_ready %b res_valid %b", act_req_valid, wgt_ready,
                       res_valid));

      // No transfer, and no valid or ready of the engine, while the core domain is in reset
      if (core_in_reset) begin
        if (act_req_valid === 1'b1 && act_req_ready)
          fail($sformatf(" read request transfer at edge %0d, after the core domain entered reset at edge %0d",
                         edge_count, core_enter_edge));
        if (wgt_valid && wgt_ready === 1'b1)
          fail($sformatf(" weight transfer at edge %0d, after the core domain entered reset at edge %0d", edge_count,
                         core_enter_edge));
        if (res_valid === 1'b1 && res_ready)
          fail($sformatf(" result transfer at edge %0d, after the core domain entered reset at edge %0d", edge_count,
                         core_enter_edge));
        if (act_req_valid === 1'b1 || wgt_ready === 1'b1 || res_valid === 1'b1)
          fail($sformatf(" act_req_valid %b wgt_ready %b res_valid %b while the core domain is in reset",
                         act_req_valid, wgt_ready, res_valid));
      end else if (!layer_active) begin
        if (act_req_valid === 1'b1 || wgt_ready === 1'b1 || res_valid === 1'b1)
          fail($sformatf(" act_req_valid %b wgt_ready %b res_valid %b with no layer running", act_req_valid,
                         wgt_ready, res_valid));
      end else if (layer.complete() && edge_count > layer.last_result_edge + 2) begin
        if (act_req_valid === 1'b1 || wgt_ready === 1'b1 || res_valid === 1'b1)
          fail($sformatf(" act_req_valid %b wgt_ready %b res_valid %b after the last result of the layer",
                         act_req_valid, wgt_ready, res_valid));
      end

      // Valid and data hold until the transfer
      if (!core_in_reset && previous_request_waits &&
          (act_req_valid !== 1'b1 || act_req_addr !== previous_request_addr || act_req_lane !== previous_request_lane))
        fail(" act_req_valid, act_req_addr or act_req_lane changed before the transfer");
      if (!core_in_reset && previous_result_waits &&
          (res_valid !== 1'b1 || res_data !== previous_result_data || res_addr !== previous_result_addr))
        fail(" res_valid, res_data or res_addr changed before the transfer");
    end

    // Transfers at this edge
    if (act_req_valid === 1'b1 && act_req_ready) begin
      schedule_return(edge_count);
      if (core_reset_seen && !core_in_reset) begin
        if (!layer_active) fail($sformatf(" read request (lanes %b, address %h) with no layer running", act_req_lane,
                                          act_req_addr));
        else begin
          problems = layer.check_request(act_req_lane, act_req_addr);
          if (problems != "") fail(problems);
        end
      end
    end
    if (wgt_valid && wgt_ready === 1'b1) begin
      weight_taken = 1'b1;
      if (core_reset_seen && !core_in_reset) begin
        if (!layer_active) fail(" weight beat accepted with no layer running");
        else begin
          beats_accepted++;
          if (beats_accepted > beats_expected)
            fail($sformatf(" weight beat %0d accepted, a layer of %0d batches takes %0d", beats_accepted,
                           layer.batches(), beats_expected));
        end
      end
    end
    if (res_valid === 1'b1 && res_ready && core_reset_seen && !core_in_reset) begin
      if (!layer_active) fail($sformatf(" result write to %h with no layer running", res_addr));
      else begin
        problems = layer.check_result(res_addr, res_data, edge_count);
        if (problems != "") fail(problems);
      end
    end
    if (layer_active && first_ready_edge < 0 && wgt_ready === 1'b1) first_ready_edge = edge_count;

    previous_request_waits = act_req_valid === 1'b1 && !act_req_ready;
    previous_request_addr = act_req_addr;
    previous_request_lane = act_req_lane;
    previous_result_waits = res_valid === 1'b1 && !res_ready;
    previous_result_data = res_data;
    previous_result_addr = res_addr;

    core_domain_edge();
  end

  // Register port acknowledge: rises only on a request, falls only after the request, low in reset
  logic previous_req = 1'b0;
  logic previous_ack = 1'b0;

  always @(posedge cfg_clk) begin
    cfg_edge_count++;
    last_cfg_rise = $realtime;
    if (cfg_reset_seen) begin
      if ($isunknown(reg_ack)) fail(" reg_ack is unknown");
      if (cfg_in_reset && reg_ack === 1'b1)
        fail($sformatf(" reg_ack high while the configuration domain is in reset (entered at cfg_clk edge %0d)",
                       cfg_enter_edge));
      if (reg_ack === 1'b1 && previous_ack !== 1'b1 && !previous_req) fail(" reg_ack rose without a request");
      if (reg_ack === 1'b0 && previous_ack === 1'b1 && previous_req &&
          !(cfg_in_reset && cfg_enter_edge == cfg_edge_count - 1))
        fail(" reg_ack fell while reg_req was still high, which gives one access two acknowledges");
    end
    previous_req = reg_req;
    previous_ack = reg_ack;
    cfg_domain_edge();
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Control processor
  //
  // One process performs every register access from the port's queue, so that the four-phase sequence exists
  // once. A command posted by a falling cfg_clk edge is taken at the next rising edge, and its request rises at the
  // falling edge after that.

  int processor_hold = 0;
  realtime request_rise_time = 0;
  realtime ack_seen_time = 0;
  int access_count = 0;
  int commands_done = 0;
  logic [31:0] last_read_data;

  task automatic cfg_fall();
    @(negedge cfg_clk);
  endtask

  task automatic clk_fall();
    @(negedge clk);
  endtask

  task automatic sync_processor();
    while (commands_done != port.posted) cfg_fall();
  endtask

  task automatic reg_write32(input logic [15:0] address, input logic [31:0] data);
    port.post_write(address, data);
    sync_processor();
  endtask

  task automatic reg_read32(input logic [15:0] address, output logic [31:0] data);
    port.post(1'b0, address, 32'h0, 1'b0, "");
    sync_processor();
    data = last_read_data;
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    port.post_expect(address, expected, what);
    sync_processor();
  endtask

  initial begin : processor
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    bit check;
    string what;
    int waited;
    wait (clocks_set && phase_set);
    forever begin
      @(posedge cfg_clk);
      if (port.write.size() == 0) continue;
      write = port.write.pop_front();
      address = port.address.pop_front();
      data = port.data.pop_front();
      check = port.check.pop_front();
      what = port.what.pop_front();
      cfg_fall();
      reg_write = write;
      reg_addr = address;
      reg_wdata = write ? data : rng.next();
      reg_req = 1'b1;
      request_rise_time = $realtime;
      access_count++;
      waited = 0;
      do begin
        cfg_fall();
        waited++;
        if (waited > ACK_TIMEOUT)
          fail_now($sformatf(" no reg_ack for the %s of %h within %0d cfg_clk cycles", write ? "write" : "read",
                             address, ACK_TIMEOUT));
      end while (reg_ack !== 1'b1);
      ack_seen_time = $realtime;
      last_read_data = reg_rdata;
      if (check && reg_rdata !== data) fail($sformatf(" %s: register %h reads %h, expected %h", what, address, reg_rdata, data));
      for (int k = 0; k < processor_hold; k++) cfg_fall();
      reg_req = 1'b0;
      waited = 0;
      do begin
        cfg_fall();
        waited++;
        if (waited > ACK_TIMEOUT) fail_now($sformatf(" reg_ack stays high after the request for %h fell", address));
      end while (reg_ack !== 1'b0);
      reg_write = rng.next() % 2 == 0;
      reg_addr = rng.next();
      reg_wdata = rng.next();
      commands_done++;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Resets
  //
  // Each reset edge lies inside the low phase of its own clock, so that it never meets a rising edge.

  task automatic core_reset_pulse(real fraction, int cycles);
    clk_fall();
    #(clk_low * fraction);
    rst_n = 1'b0;
    #(clk_period * cycles);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(real fraction, int cycles);
    cfg_fall();
    #(CFG_PERIOD / 2 * fraction);
    cfg_rst_n = 1'b0;
    #(CFG_PERIOD * cycles);
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_clear_of_rising_edges();
    realtime to_clk;
    realtime to_cfg;
    forever begin
      to_clk = clk_period - ($realtime - last_clk_rise);
      to_cfg = CFG_PERIOD - ($realtime - last_cfg_rise);
      if (to_clk > 0.05 && to_clk < clk_period - 0.05 && to_cfg > 0.05 && to_cfg < CFG_PERIOD - 0.05) break;
      #(0.01);
    end
  endtask

  // Both resets fall together, clear of both clocks' rising edges, and each rises after its own minimum length or
  // both after the longer one
  task automatic both_resets_pulse(bit rise_together);
    wait_clear_of_rising_edges();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        #(rise_together ? CFG_PERIOD * CFG_RESET_CYCLES : clk_period * CORE_RESET_CYCLES);
        rst_n = 1'b1;
      end
      begin
        #(CFG_PERIOD * CFG_RESET_CYCLES);
        cfg_rst_n = 1'b1;
      end
    join
  endtask

  task automatic wait_core_out_of_reset();
    do clk_fall(); while (core_in_reset || !rst_n);
  endtask

  task automatic wait_cfg_out_of_reset();
    do cfg_fall(); while (cfg_in_reset || !cfg_rst_n);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Layers

  function automatic void queue_weights(Layer source, int batches);
    for (int b = 0; b < batches; b++)
      for (int tap = 0; tap < TAPS; tap++)
        for (int number = 0; number < BEATS_PER_TAP; number++) beat_queue.push_back(source.beat(tap, number));
  endfunction

  task automatic set_backpressure(int request_percent, int result_percent, int gap_percent, int long_percent);
    request_ready_percent = request_percent;
    result_ready_percent = result_percent;
    weight_gap_percent = gap_percent;
    long_stall_percent = long_percent;
  endtask

  task automatic flush_weights();
    clk_fall();
    weight_flush = 1'b1;
    clk_fall();
    clk_fall();
  endtask

  // Configure, then open the layer's window and post START, which is taken because the engine is idle, so it clears
  // DROPPED. The weights are queued unless they already are. An access posted next follows START as closely as the
  // processor allows.
  task automatic begin_layer(bit weights_queued);
    port.configure(layer);
    sync_processor();
    layer.prepare();
    beats_accepted = 0;
    beats_expected = BEATS_PER_BATCH * layer.batches();
    first_ready_edge = -1;
    if (!weights_queued) queue_weights(layer, layer.batches());
    clk_fall();
    layer_abandoned = 1'b0;
    layer_active = 1'b1;
    dropped_expected = 1'b0;
    port.post_write(REG_CTRL, 1);
  endtask

  // With read_count, a read of REMAINING follows START
  task automatic start_layer(bit weights_queued, bit read_count = 1'b0);
    begin_layer(weights_queued);
    if (read_count)
      port.post_expect(REMAINING_ADDRESS, expected_remaining(layer.width, layer.height, layer.depth, 0),
                       "REMAINING in the first access after START");
    sync_processor();
  endtask

  // Poll STATUS, which reads BUSY until the last result has been written and then DONE, never both or neither.
  // DROPPED holds through the poll, since reads leave it as it is.
  task automatic finish_layer(bit poll);
    logic [31:0] status;
    longint start_edge;
    longint timeout;
    int late_reads;
    start_edge = edge_count;
    timeout = 20000 + layer.batches() * 216 * 20;
    late_reads = 0;
    forever begin
      if (!poll)
        while (!layer.complete() && edge_count - start_edge < timeout && !layer_abandoned) clk_fall();
      if (layer_abandoned) fail_now(" the layer was abandoned by a reset");
      if (edge_count - start_edge >= timeout)
        fail_now($sformatf(" layer %0dx%0dx%0d not done after %0d cycles: %0d of %0d results, %0d of %0d beats, %0d requests to come",
                           layer.width, layer.height, layer.depth, timeout, layer.results_seen, layer.voxels(),
                           beats_accepted, beats_expected, layer.request_lanes.size()));
      reg_read32(REG_STATUS, status);
      if (status[1:0] === 2'b10) begin
        if (status !== status_value(1'b0, 1'b1, dropped_expected))
          fail($sformatf(" STATUS reads %h once the layer is done, expected %h", status,
                         status_value(1'b0, 1'b1, dropped_expected)));
        break;
      end
      if (status !== status_value(1'b1, 1'b0, dropped_expected))
        fail($sformatf(" STATUS reads %h during a layer, expected %h or %h", status,
                       status_value(1'b1, 1'b0, dropped_expected), status_value(1'b0, 1'b1, dropped_expected)));
      if (layer.complete()) late_reads++;
      if (late_reads > 4) fail_now(" STATUS still reads BUSY after the last result was written");
    end
    if (!layer.complete())
      fail($sformatf(" STATUS reads DONE with %0d of %0d results written", layer.results_seen, layer.voxels()));
    if (layer.request_lanes.size() != 0)
      fail($sformatf(" STATUS reads DONE with %0d scheduled read requests not made", layer.request_lanes.size()));
    if (beats_accepted != beats_expected)
      fail($sformatf(" the layer took %0d weight beats, expected %0d", beats_accepted, beats_expected));
    clk_fall();
    layer_active = 1'b0;
    $display("layer %0dx%0dx%0d done: %0d batches, %0d requests, %0d beats, last result at edge %0d", layer.width,
             layer.height, layer.depth, layer.batches(), layer.requests_seen, beats_accepted, layer.last_result_edge);
  endtask

  task automatic run_layer(bit poll);
    start_layer(1'b0);
    finish_layer(poll);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Start-up

  task automatic power_up(bit random_start);
    int waited;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    act_ret_valid = 1'b0;
    if (random_start) begin
      reg_req = rng.next() % 2 == 0;
      reg_write = rng.next() % 2 == 0;
      reg_addr = rng.next();
      reg_wdata = rng.next();
      act_req_ready = rng.next() % 2 == 0;
      wgt_valid = rng.next() % 2 == 0;
      wgt_data = rng.beat();
      if (wgt_valid) beat_queue.push_back(wgt_data);
      res_ready = rng.next() % 2 == 0;
      set_backpressure(50, 50, 0, 0);
    end else begin
      reg_req = 1'b0;
      reg_write = 1'b0;
      reg_addr = '0;
      reg_wdata = '0;
      act_req_ready = 1'b0;
      wgt_valid = 1'b0;
      wgt_data = '0;
      res_ready = 1'b0;
    end

    // Minimum lengths for the random start, longer otherwise
    fork
      begin
        repeat (random_start ? CORE_RESET_CYCLES : CORE_RESET_CYCLES + 4) clk_fall();
        #(clk_low * 0.3);
        rst_n = 1'b1;
      end
      begin
        repeat (random_start ? CFG_RESET_CYCLES : CFG_RESET_CYCLES + 2) cfg_fall();
        #(CFG_PERIOD / 2 * 0.4);
        cfg_rst_n = 1'b1;
      end
    join
    wait_core_out_of_reset();
    wait_cfg_out_of_reset();

    // A request left high by the start state is acknowledged without effect; the processor finishes its cycle
    if (reg_req) begin
      waited = 0;
      do begin
        cfg_fall();
        waited++;
        if (waited > ACK_TIMEOUT) fail_now(" a request high through both resets gets no acknowledge");
      end while (reg_ack !== 1'b1);
      reg_req = 1'b0;
      do cfg_fall(); while (reg_ack !== 1'b0);
    end
    port.after_core_reset();
    set_backpressure(100, 100, 0, 0);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Runs

  `include "gce_tb_tests.svh"

  // Each test's numbers depend on its own name, so that it draws the same in a run of several tests
  function automatic longint test_seed(string name, int seed);
    return seed * 1000 + name.len() * 7 + int'(name[0]) + int'(name[name.len() - 1]) * 131;
  endfunction

  // +test= names one test or several, separated by commas. Each test starts from power-up with the numbers of a run of
  // its own; only the phase of cfg_clk differs.
  initial begin
    string tests [$];
    int seed;
    int from;
    longint number;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $timeformat(-9, 3, " ns", 0);
    from = 0;
    for (int k = 0; k <= test_name.len(); k++)
      if (k == test_name.len() || test_name[k] == ",") begin
        tests.push_back(test_name.substr(from, k - 1));
        from = k + 1;
      end
    // Seeds go through a variable: Verilator 5.046 passes 0 for a function call among the arguments of new.
    number = test_seed(tests[0], seed);
    rng = new(number);
    cfg_phase = 0.05 + (rng.next() % 4900) / 1000.0;
    phase_set = 1'b1;
    wait (clocks_set);
    $display("test %s, seed %0d, clk period %0.3f ns, cfg_clk phase %0.3f ns", test_name, seed, clk_period, cfg_phase);
    foreach (tests[n]) begin
      if (n > 0) begin
        sync_processor();
        flush_weights();
        repeat (20) clk_fall();
        number = test_seed(tests[n], seed);
        rng = new(number);
        void'(rng.next());
        test_start_edge = edge_count;
        $display("test %s", tests[n]);
        wait_clear_of_rising_edges();
      end
      power_up(tests[n] == "resets_both");
      case (tests[n])
        "workload": test_workload();
        "random": test_random();
        "review": test_review();
        "requant": test_requant();
        "registers": test_registers();
        "reset_core": test_reset_core();
        "reset_cfg": test_reset_cfg();
        "resets_both": test_resets_both();
        "vectors": test_vectors();
        "weight_hold": test_weight_hold();
        "remaining": test_remaining();
        "dropped": test_dropped();
        default: fail_now($sformatf(" unknown test %s", tests[n]));
      endcase
    end
    repeat (20) clk_fall();
    $display("%s: %0d register accesses, %0d clk cycles", test_name, access_count, edge_count);
    if (errors != 0) begin
      $display("BENCH FAIL: %s with %0d errors", test_name, errors);
      $fatal(1, "failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
