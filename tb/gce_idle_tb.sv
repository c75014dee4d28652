`timescale 1ns/1ps
// Idle engine with both clocks running, for the idle power figure
module gce_idle_tb;
  import gce_pkg::*;

  localparam realtime CFG_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 100;
  localparam int SETTLE_CYCLES = 64;
  localparam int IDLE_CYCLES = 2048;
  localparam int ACK_TIMEOUT = 120;
  localparam realtime WATCHDOG_NS = 20000.0;
  localparam logic [31:0] ID_VALUE = {24'h474345, 8'(LANES)};

  // Register addresses
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] REMAINING_ADDRESS = 16'h0024;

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
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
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
  longint cfg_edge_count = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns, clk edge %0d: %s", $realtime, edge_count, message);
    if (errors >= 20) $fatal(1, "too many errors");
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL: watchdog, no verdict after %0.0f ns", WATCHDOG_NS);
    $fatal(1, "watchdog");
  end

  // Port checks
  //
  // The core domain enters reset at the third rising clk edge after rst_n falls, and act_req_valid, res_valid and
  // wgt_ready must be low from there on, since this run never starts a layer. The values seen at an edge are those
  // from before it, so checking starts at the fifth edge.
  bit in_window = 1'b0;

  always @(posedge clk) begin
    edge_count++;
    if (edge_count >= 5) begin
      if (act_req_valid !== 1'b0) fail($sformatf("act_req_valid is %b with no layer", act_req_valid));
      if (res_valid !== 1'b0) fail($sformatf("res_valid is %b with no layer", res_valid));
      if (wgt_ready !== 1'b0) fail($sformatf("wgt_ready is %b with no layer", wgt_ready));
    end
    if (in_window && reg_ack !== 1'b0) fail($sformatf("reg_ack is %b with the register port quiet", reg_ack));
  end

  always @(posedge cfg_clk) begin
    cfg_edge_count++;
    if (in_window && reg_ack !== 1'b0) fail($sformatf("reg_ack is %b with the register port quiet", reg_ack));
  end

  // Register port, driven at the falling cfg_clk edge
  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    int waited;
    @(negedge cfg_clk);
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = '0;
    reg_req = 1'b1;

    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        $display("BENCH FAIL: no reg_ack for the read of 0x%04h after %0d cfg_clk cycles", address, ACK_TIMEOUT);
        $fatal(1, "register port hangs");
      end
    end while (reg_ack !== 1'b1);
    data = reg_rdata;

    @(negedge cfg_clk);
    reg_req = 1'b0;
    reg_addr = '0;

    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        $display("BENCH FAIL: reg_ack stays high after the read of 0x%04h", address);
        $fatal(1, "register port hangs");
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
  endtask

  // Sequence
  initial begin : stimulus
    string test;
    realtime idle_start;
    realtime idle_end;

    if (!$value$plusargs("test=%s", test)) test = "idle";
    if (test != "idle") begin
      $display("BENCH FAIL: unknown test %s", test);
      $fatal(1, "unknown test");
    end
    wait (clocks_set);

    // Both resets, longer than either minimum
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    // Idle through the register port
    reg_expect(ID_ADDRESS, ID_VALUE, "ID");
    reg_expect(STATUS_ADDRESS, 32'h0, "STATUS");
    reg_expect(REMAINING_ADDRESS, 32'h0, "REMAINING");

    // Quiet window
    repeat (SETTLE_CYCLES) @(negedge clk);
    @(posedge clk);
    idle_start = $realtime;
    in_window = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    idle_end = $realtime;
    in_window = 1'b0;
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);

    reg_expect(STATUS_ADDRESS, 32'h0, "STATUS after the window");

    repeat (4) @(negedge clk);
    if (errors > 0) begin
      $display("BENCH FAIL: idle with %0d errors", errors);
      $fatal(1, "idle failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
