// Four-state reset of gce_top from power-up, both resets at their minimum
// lengths, with every data input unknown
//
// The handshake outputs of a domain must be low from the edge where it enters
// reset, and no control output may be unknown once both domains have left it.
`timescale 1ps / 1ps

module gce_reset_tb;

  import gce_pkg::*;

  localparam int CLK_PERIOD = 709;
  localparam int CFG_PERIOD = 5000;
  localparam int RST_CYCLES = 36;
  localparam int CFG_RST_CYCLES = 4;
  localparam int SYNC_EDGES = 3;
  localparam int WATCH_CYCLES = 200;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n;
  logic cfg_rst_n;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  // Idle neighbours: no valid or ready offered, data unknown
  logic                       act_req_valid;
  logic [20*LANES-1:0]        act_req_addr;
  logic [LANES-1:0]           act_req_lane;
  logic                       wgt_ready;
  logic                       res_valid;
  logic [383:0]               res_data;
  logic [19:0]                res_addr;
  logic                       reg_ack;
  logic [31:0]                reg_rdata;
  logic [GCE_SCAN_CHAINS-1:0] scan_out;

  gce_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .act_req_valid(act_req_valid),
    .act_req_ready(1'b0),
    .act_req_addr (act_req_addr),
    .act_req_lane (act_req_lane),
    .act_ret_valid(1'b0),
    .act_ret_data ('x),
    .wgt_valid    (1'b0),
    .wgt_ready    (wgt_ready),
    .wgt_data     ('x),
    .res_valid    (res_valid),
    .res_ready    (1'b0),
    .res_data     (res_data),
    .res_addr     (res_addr),
    .reg_req      (1'b0),
    .reg_ack      (reg_ack),
    .reg_write    (1'bx),
    .reg_addr     ('x),
    .reg_wdata    ('x),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // Edge counts since each reset fell and rose
  int core_edges = 0;
  int cfg_edges = 0;
  bit core_released = 0;
  bit cfg_released = 0;
  int core_since_release = 0;
  int cfg_since_release = 0;

  always @(posedge clk) begin
    core_edges++;
    if (core_released) begin
      core_since_release++;
    end
  end

  always @(posedge cfg_clk) begin
    cfg_edges++;
    if (cfg_released) begin
      cfg_since_release++;
    end
  end

  // Both resets fall at power-up and rise after their minimum low time.
  // Assertions wait until both domains are out of reset, because their
  // disable conditions are unknown before the synchronizers have flushed.
  initial begin
    $assertoff;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        #(RST_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
        core_released = 1;
      end
      begin
        #(CFG_RST_CYCLES * CFG_PERIOD);
        cfg_rst_n = 1'b1;
        cfg_released = 1;
      end
    join
  end

  // Checks, sampled between edges
  int failures = 0;

  task automatic expect_low(input string name, input logic value, input string when);
    if (value !== 1'b0) begin
      failures++;
      if (failures <= 20) begin
        $display("%0t ps: %s is %b %s", $time, name, value, when);
      end
    end
  endtask

  task automatic expect_known(input string name, input logic [LANES-1:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        failures++;
        if (failures <= 20) begin
          $display("%0t ps: %s bit %0d is %b after reset", $time, name, i, value[i]);
        end
      end
    end
  endtask

  bit both_out = 0;
  int watched = 0;

  always @(negedge clk) begin
    if (core_edges >= SYNC_EDGES) begin
      expect_low("act_req_valid", act_req_valid, "with the core domain reset or idle");
      expect_low("res_valid", res_valid, "with the core domain reset or idle");
      expect_low("wgt_ready", wgt_ready, "with the core domain reset or idle");
    end
    if (cfg_edges >= SYNC_EDGES) begin
      expect_low("reg_ack", reg_ack, "with the configuration domain reset or idle");
    end
    if (!both_out && core_since_release >= SYNC_EDGES && cfg_since_release >= SYNC_EDGES) begin
      both_out = 1;
      $asserton;
    end
    if (both_out) begin
      expect_known("act_req_valid", LANES'(act_req_valid), 1);
      expect_known("act_req_lane", act_req_lane, LANES);
      expect_known("wgt_ready", LANES'(wgt_ready), 1);
      expect_known("res_valid", LANES'(res_valid), 1);
      expect_known("reg_ack", LANES'(reg_ack), 1);
      watched++;
    end
    if (watched == WATCH_CYCLES) begin
      if (failures != 0) begin
        $display("RESET CHECK FAIL: %0d unknown or high control outputs", failures);
        $error("reset check failed");
      end else begin
        $display("RESET CHECK PASS: act_req_valid, act_req_lane, wgt_ready, res_valid and reg_ack known for %0d cycles after both resets", WATCH_CYCLES);
      end
      $finish;
    end
  end

  // A simulation that never gets both domains out of reset fails
  initial begin
    #(100 * CFG_PERIOD);
    $display("RESET CHECK FAIL: both domains not out of reset by %0t ps", $time);
    $error("reset check timed out");
    $finish;
  end

endmodule
