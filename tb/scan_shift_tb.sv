// Scan shift through every chain of a stitched netlist
//
// Each chain shifts its own random pattern at 200 MHz with scan_en high. The
// chain table (scan_chains.svh) gives each chain's length, whether it inverts
// and its clock, as traced from the database. Once the pattern has reached
// the end, scan_out must repeat scan_in exactly LENGTH cycles late, inverted
// where the chain holds an odd number of inversions (every SDFH stores SI and
// drives QN).
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int SAMPLES = 96;
  localparam real HALF_PERIOD = 2.5;

  function automatic int longest();
    int result = 0;
    for (int c = 0; c < CHAINS; c++) begin
      result = (LENGTH[c] > result) ? LENGTH[c] : result;
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + SAMPLES + 1;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD) clk = ~clk;

  // The configuration clock runs at the same rate, a quarter period later
  initial begin
    #(HALF_PERIOD / 2);
    forever #(HALF_PERIOD) cfg_clk = ~cfg_clk;
  end

`ifdef SCAN_TOP
  gce_top dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .cfg_clk  (cfg_clk),
    .cfg_rst_n(1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  gce_tile dut (
    .clk     (clk),
    .rst_n   (1'b1),
    .scan_en (1'b1),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );
`endif

  // Patterns and results
  bit pattern [CHAINS][CYCLES];
  int matched [CHAINS];
  int mismatched [CHAINS];
  int first_miss [CHAINS];

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < CYCLES; i++) begin
        pattern[c][i] = 1'($urandom);
      end
      matched[c] = 0;
      mismatched[c] = 0;
      first_miss[c] = -1;
    end
  end

  // Before rising edge i: compare what edge i - 1 shifted out, then apply
  // bit i. After edge i the last flop of a chain of length L holds bit
  // i - L + 1.
  task automatic shift_domain(input bit configuration);
    for (int i = 0; i < CYCLES; i++) begin
      if (configuration) begin
        @(negedge cfg_clk);
      end else begin
        @(negedge clk);
      end
      for (int c = 0; c < CHAINS; c++) begin
        if (CONFIG_CLOCK[c] != configuration) begin
          continue;
        end
        if (i >= LENGTH[c] && i < LENGTH[c] + SAMPLES) begin
          if (scan_out[c] === (pattern[c][i - LENGTH[c]] ^ INVERTED[c])) begin
            matched[c]++;
          end else begin
            mismatched[c]++;
            if (first_miss[c] < 0) begin
              first_miss[c] = i - LENGTH[c];
            end
          end
        end
        scan_in[c] = pattern[c][i];
      end
    end
  endtask

  initial begin
    int failed;
    #1;
    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatched[c] != 0 || matched[c] != SAMPLES) begin
        failed++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, first at bit %0d", c, LENGTH[c],
                 mismatched[c], SAMPLES, first_miss[c]);
      end else begin
        $display("chain %0d: %0d flops, %0d bits through", c, LENGTH[c], matched[c]);
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
