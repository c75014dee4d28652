// Clock-gate checks, bound to the RTL beside the top-level testbench

// Tally of the gates and their failures
package gce_gating_pkg;

  int gates [string];
  int failures [string];
  bit checked [string];
  bit cells [string];

  // Path of the module that a checker is bound into
  function automatic string owner(string path);
    for (int k = 0; k + 15 <= path.len(); k++) begin
      if (path.substr(k, k + 14) == ".u_gating_check") return path.substr(0, k - 1);
    end
    return path;
  endfunction

  function automatic void add_gate(string group, string path);
    if (!gates.exists(group)) begin
      gates[group] = 0;
      failures[group] = 0;
    end
    gates[group]++;
    checked[path] = 1'b1;
  endfunction

  function automatic void add_cell(string path);
    cells[path] = 1'b1;
  endfunction

  // Counts a failure and says whether to print it, so that a stuck gate does not flood the log
  function automatic bit fail(string group);
    if (!failures.exists(group)) failures[group] = 0;
    failures[group]++;
    return failures[group] <= 3;
  endfunction

  function automatic void report();
    int total = 0;
    int failed = 0;
    int unchecked = 0;
    int missing = 0;
    foreach (gates[group]) begin
      $display("GATING %s: %0d gates, %0d failures", group, gates[group], failures[group]);
      total += gates[group];
      if (failures[group] != 0) failed++;
    end
    foreach (failures[group]) begin
      if (!gates.exists(group)) begin
        $display("GATING %s: %0d failures", group, failures[group]);
        failed++;
      end
    end
    foreach (cells[path]) begin
      if (!checked.exists(path)) begin
        $display("GATING UNCHECKED %s", path);
        unchecked++;
      end
    end
    foreach (checked[path]) begin
      if (!cells.exists(path)) begin
        $display("GATING MISSING %s", path);
        missing++;
      end
    end
    if (failed == 0 && unchecked == 0 && missing == 0 && total != 0) begin
      $display("GATING CHECKS PASS: %0d gates in %0d groups", total, gates.num());
    end else begin
      $error("GATING CHECKS FAIL: %0d groups with failures, %0d gates unchecked, %0d checked gates not found",
             failed, unchecked, missing);
    end
  endfunction

endpackage

// One gate against its condition
// The enable is compared LAG cycles late where the condition is read off a
// later stage of the token. judge is low in the cycles whose condition a
// reset has cleared.
module gce_gating_gate #(
  parameter string GROUP = "",
  parameter int LAG = 0
) (
  input logic clk,
  input logic armed,
  input logic judge,
  input logic scan_en,
  input logic enable,
  input logic test_enable,
  input logic expected
);

  logic enable_lagged;
  logic scan_lagged;

  if (LAG == 0) begin : now
    assign enable_lagged = enable;
    assign scan_lagged = scan_en;
  end else begin : late
    logic [LAG-1:0] enable_q;
    logic [LAG-1:0] scan_q;

    always_ff @(posedge clk) begin
      enable_q <= LAG'({enable_q, enable});
      scan_q <= LAG'({scan_q, scan_en});
    end

    assign enable_lagged = enable_q[LAG-1];
    assign scan_lagged = scan_q[LAG-1];
  end

  // Functional mode: open exactly when the condition holds
  a_exact : assert property (@(posedge clk) disable iff (!armed || !judge || scan_lagged) enable_lagged == expected)
    else if (gce_gating_pkg::fail(GROUP))
      $error("gating %s: gate enable %b, condition %b", GROUP, enable_lagged, expected);

  // Shift mode: the test enable is scan_en, so every gate is open
  a_test_enable : assert property (@(posedge clk) disable iff (!armed) test_enable == scan_en)
    else if (gce_gating_pkg::fail(GROUP))
      $error("gating %s: test enable %b, scan_en %b", GROUP, test_enable, scan_en);

  a_scan_open : assert property (@(posedge clk) disable iff (!armed) scan_en |-> (enable || test_enable))
    else if (gce_gating_pkg::fail(GROUP))
      $error("gating %s: gate closed with scan_en high", GROUP);

endmodule

// Every clock_gate: the gated clock rises exactly at the edges at which its
// enable or test enable was high, which lets the other checks sample the
// enable at the edge instead of watching the clock. The count is compared at
// the falling edge, half a cycle clear of the rising one.
module gce_gating_cell (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  int unsigned rises = 0;
  int unsigned rises_judged = 0;
  int unsigned falls = 0;
  logic open_q = 1'b0;

  initial gce_gating_pkg::add_cell(gce_gating_pkg::owner($sformatf("%m")));

  always @(posedge gated_clk) rises++;

  always @(posedge clk) open_q <= enable || test_enable;

  always @(negedge clk) begin
    if (falls >= 2 && rises - rises_judged != (open_q ? 1 : 0)) begin
      if (gce_gating_pkg::fail("cell"))
        $error("gating cell: gated clock rose %0d times at an edge with the gate %s", rises - rises_judged,
               open_q ? "open" : "closed");
    end
    rises_judged = rises;
    falls++;
  end

endmodule

bind clock_gate gce_gating_cell u_gating_check (
  .clk        (clk),
  .enable     (enable),
  .test_enable(test_enable),
  .gated_clk  (gated_clk)
);

// Crossbar input data: each bank takes every return beat
module gce_gating_xbar_check
  import gce_pkg::*;
(
  input logic clk,
  input logic core_rst_n,
  input logic scan_en,
  input logic act_ret_valid
);

  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) armed <= 1'b1;
  end

  for (genvar b = 0; b < TILES; b++) begin : check_bank
    initial gce_gating_pkg::add_gate("xbar_input", $sformatf("%s.bank[%0d].u_gate",
                                     gce_gating_pkg::owner($sformatf("%m")), b));

    gce_gating_gate #(.GROUP("xbar_input")) u_gate (
      .clk        (clk),
      .armed      (armed),
      .judge      (1'b1),
      .scan_en    (scan_en),
      .enable     (bank[b].u_gate.enable),
      .test_enable(bank[b].u_gate.test_enable),
      .expected   (act_ret_valid)
    );
  end

endmodule

bind gce_xbar gce_gating_xbar_check u_gating_check (
  .clk          (clk),
  .core_rst_n   (core_rst_n),
  .scan_en      (scan_en),
  .act_ret_valid(act_ret_valid)
);

// Crossbar column: bus banks in the cycle after a return beat, and the
// selects and output bytes of a row lane for a token of that lane, which
// reaches the tile pins (op_valid) two and one edges later
module gce_gating_column_check
  import gce_pkg::*;
(
  input logic               clk,
  input logic               core_rst_n,
  input logic               scan_en,
  input logic               ret_valid,
  input logic [2*LANES-1:0] op_valid
);

  logic       armed = 1'b0;
  logic       return_seen_q;
  logic [1:0] reset_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) armed <= 1'b1;
    return_seen_q <= core_rst_n && ret_valid;
    reset_q <= {reset_q[0], !core_rst_n};
  end

  for (genvar b = 0; b < TILES; b++) begin : check_bank
    initial gce_gating_pkg::add_gate("column_bus", $sformatf("%s.bank[%0d].u_gate",
                                     gce_gating_pkg::owner($sformatf("%m")), b));

    gce_gating_gate #(.GROUP("column_bus")) u_gate (
      .clk        (clk),
      .armed      (armed),
      .judge      (1'b1),
      .scan_en    (scan_en),
      .enable     (bank[b].u_gate.enable),
      .test_enable(bank[b].u_gate.test_enable),
      .expected   (return_seen_q)
    );
  end

  for (genvar r = 0; r < 2; r++) begin : check_row
    for (genvar l = 0; l < LANES; l++) begin : check_lane
      initial begin
        gce_gating_pkg::add_gate("xbar_select", $sformatf("%s.row[%0d].lane[%0d].u_select_gate",
                                 gce_gating_pkg::owner($sformatf("%m")), r, l));
        gce_gating_pkg::add_gate("xbar_output", $sformatf("%s.row[%0d].lane[%0d].u_data_gate",
                                 gce_gating_pkg::owner($sformatf("%m")), r, l));
      end

      gce_gating_gate #(.GROUP("xbar_select"), .LAG(2)) u_select (
        .clk        (clk),
        .armed      (armed),
        .judge      (reset_q == 2'b00),
        .scan_en    (scan_en),
        .enable     (row[r].lane[l].u_select_gate.enable),
        .test_enable(row[r].lane[l].u_select_gate.test_enable),
        .expected   (op_valid[LANES*r+l])
      );

      gce_gating_gate #(.GROUP("xbar_output"), .LAG(1)) u_output (
        .clk        (clk),
        .armed      (armed),
        .judge      (!reset_q[0]),
        .scan_en    (scan_en),
        .enable     (row[r].lane[l].u_data_gate.enable),
        .test_enable(row[r].lane[l].u_data_gate.test_enable),
        .expected   (op_valid[LANES*r+l])
      );
    end
  end

endmodule

bind gce_xbar_column gce_gating_column_check u_gating_check (
  .clk       (clk),
  .core_rst_n(core_rst_n),
  .scan_en   (scan_en),
  .ret_valid (ret_valid),
  .op_valid  (op_valid)
);

// Weight prefetch: a FIFO entry for the beat accepted into it, counted in
// order from entry 0 at reset and layer start, and the distribution register
// when the head leaves, which loads a tile column (wgt_load) one edge later
module gce_gating_prefetch_check
  import gce_pkg::*;
(
  input logic             clk,
  input logic             core_rst_n,
  input logic             scan_en,
  input logic             layer_start,
  input logic             wgt_valid,
  input logic             wgt_ready,
  input logic [TILES-1:0] wgt_load
);

  localparam int DEPTH = 2 * BEATS_PER_TAP;

  logic                     armed = 1'b0;
  logic                     reset_q;
  logic [$clog2(DEPTH)-1:0] next_entry_q;
  logic                     accepted;

  assign accepted = wgt_valid && wgt_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) armed <= 1'b1;
    reset_q <= !core_rst_n;
    if (!core_rst_n || layer_start) begin
      next_entry_q <= '0;
    end else if (accepted) begin
      next_entry_q <= (next_entry_q == $clog2(DEPTH)'(DEPTH - 1)) ? '0 : next_entry_q + 1'b1;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : check_entry
    initial gce_gating_pkg::add_gate("fifo_entry", $sformatf("%s.entry[%0d].u_gate",
                                     gce_gating_pkg::owner($sformatf("%m")), e));

    gce_gating_gate #(.GROUP("fifo_entry")) u_gate (
      .clk        (clk),
      .armed      (armed),
      .judge      (1'b1),
      .scan_en    (scan_en),
      .enable     (entry[e].u_gate.enable),
      .test_enable(entry[e].u_gate.test_enable),
      .expected   (accepted && next_entry_q == $clog2(DEPTH)'(e))
    );
  end

  initial gce_gating_pkg::add_gate("distribution", $sformatf("%s.u_distribution_gate",
                                   gce_gating_pkg::owner($sformatf("%m"))));

  gce_gating_gate #(.GROUP("distribution"), .LAG(1)) u_distribution (
    .clk        (clk),
    .armed      (armed),
    .judge      (!reset_q),
    .scan_en    (scan_en),
    .enable     (u_distribution_gate.enable),
    .test_enable(u_distribution_gate.test_enable),
    .expected   (|wgt_load)
  );

endmodule

bind gce_weight_prefetch gce_gating_prefetch_check u_gating_check (
  .clk        (clk),
  .core_rst_n (core_rst_n),
  .scan_en    (scan_en),
  .layer_start(layer_start),
  .wgt_valid  (wgt_valid),
  .wgt_ready  (wgt_ready),
  .wgt_load   (wgt_load)
);

// Result collector
// An entry's address for the voxel whose first drain read goes out one edge
// later, its byte column j for the j-th read of the voxel returned by the
// tiles, entries taken in turn from 0 at reset and layer start. The pin
// registers for a result that is valid at the pins in the next cycle while
// the pins were free (empty or read).
module gce_gating_collector_check
  import gce_pkg::*;
(
  input logic             clk,
  input logic             core_rst_n,
  input logic             scan_en,
  input logic             layer_start,
  input logic             drain_valid,
  input logic [1:0]       drain_channel,
  input logic [TILES-1:0] result_valid,
  input logic             res_valid,
  input logic             res_ready
);

  localparam int QUEUE_DEPTH = 2;
  localparam int ENTRY_BITS = $clog2(QUEUE_DEPTH);

  logic                  armed = 1'b0;
  logic                  reset_q;
  logic                  clear_q;
  logic                  allocated;
  logic [ENTRY_BITS-1:0] allocated_entry_q;
  logic                  strobe_q;
  logic [ENTRY_BITS+1:0] fill_q;
  logic                  pins_free_q;

  assign allocated = drain_valid && drain_channel == 2'd0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) armed <= 1'b1;
    reset_q <= !core_rst_n;
    clear_q <= !core_rst_n || layer_start;
    pins_free_q <= !res_valid || res_ready;

    // Entry of the allocation seen now, which took place one edge before
    if (clear_q) begin
      allocated_entry_q <= '0;
    end else if (allocated) begin
      allocated_entry_q <= allocated_entry_q + 1'b1;
    end

    // Returned reads: entry and byte column of the next one
    strobe_q <= core_rst_n && (&result_valid);
    if (!core_rst_n || layer_start) begin
      fill_q <= '0;
    end else if (strobe_q) begin
      fill_q <= fill_q + 1'b1;
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : check_entry
    initial gce_gating_pkg::add_gate("queue_address", $sformatf("%s.entry[%0d].u_allocate_gate",
                                     gce_gating_pkg::owner($sformatf("%m")), e));

    gce_gating_gate #(.GROUP("queue_address"), .LAG(1)) u_address (
      .clk        (clk),
      .armed      (armed),
      .judge      (!reset_q),
      .scan_en    (scan_en),
      .enable     (entry[e].u_allocate_gate.enable),
      .test_enable(entry[e].u_allocate_gate.test_enable),
      .expected   (allocated && allocated_entry_q == ENTRY_BITS'(e))
    );

    for (genvar j = 0; j < 4; j++) begin : check_byte
      initial gce_gating_pkg::add_gate("queue_byte", $sformatf("%s.entry[%0d].fill[%0d].u_gate",
                                       gce_gating_pkg::owner($sformatf("%m")), e, j));

      gce_gating_gate #(.GROUP("queue_byte")) u_byte (
        .clk        (clk),
        .armed      (armed),
        .judge      (1'b1),
        .scan_en    (scan_en),
        .enable     (entry[e].fill[j].u_gate.enable),
        .test_enable(entry[e].fill[j].u_gate.test_enable),
        .expected   (strobe_q && fill_q == (ENTRY_BITS+2)'(4 * e + j))
      );
    end
  end

  initial gce_gating_pkg::add_gate("result_pin", $sformatf("%s.u_pin_gate",
                                   gce_gating_pkg::owner($sformatf("%m"))));

  gce_gating_gate #(.GROUP("result_pin"), .LAG(1)) u_pin (
    .clk        (clk),
    .armed      (armed),
    .judge      (!reset_q),
    .scan_en    (scan_en),
    .enable     (u_pin_gate.enable),
    .test_enable(u_pin_gate.test_enable),
    .expected   (pins_free_q && res_valid)
  );

endmodule

bind gce_collector gce_gating_collector_check u_gating_check (
  .clk          (clk),
  .core_rst_n   (core_rst_n),
  .scan_en      (scan_en),
  .layer_start  (layer_start),
  .drain_valid  (drain_valid),
  .drain_channel(drain_channel),
  .result_valid (result_valid),
  .res_valid    (res_valid),
  .res_ready    (res_ready)
);

// Address tables: the walker's steps fill the entries in order, table 0
// first, from the layer start
module gce_gating_addr_check
  import gce_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic layer_start,
  input logic step
);

  localparam int ENTRIES = SLOTS * LANES;
  localparam int FILL_BITS = $clog2(2 * ENTRIES);

  logic                 armed = 1'b0;
  logic [FILL_BITS-1:0] fill_q;

  always_ff @(posedge clk) begin
    if (!rst_n) armed <= 1'b1;
    if (!rst_n || layer_start) begin
      fill_q <= '0;
    end else if (step) begin
      fill_q <= (fill_q == FILL_BITS'(2 * ENTRIES - 1)) ? '0 : fill_q + 1'b1;
    end
  end

  for (genvar t = 0; t < 2; t++) begin : check_table
    for (genvar e = 0; e < ENTRIES; e++) begin : check_entry
      initial gce_gating_pkg::add_gate("address_table", $sformatf("%s.table_entry[%0d].entry[%0d].u_gate",
                                       gce_gating_pkg::owner($sformatf("%m")), t, e));

      gce_gating_gate #(.GROUP("address_table")) u_gate (
        .clk        (clk),
        .armed      (armed),
        .judge      (1'b1),
        .scan_en    (scan_en),
        .enable     (table_entry[t].entry[e].u_gate.enable),
        .test_enable(table_entry[t].entry[e].u_gate.test_enable),
        .expected   (step && fill_q == FILL_BITS'(ENTRIES * t + e))
      );
    end
  end

endmodule

bind gce_addr_gen gce_gating_addr_check u_gating_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .scan_en    (scan_en),
  .layer_start(layer_start),
  .step       (step)
);

// Settings, shuffle table and parameter write registers: in reset, and for
// a write that the register map does not ignore. Writes to read-only and
// unnamed addresses are ignored, and so is every write but CTRL while busy.
module gce_gating_settings_check
  import gce_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        access_valid,
  input logic        access_write,
  input logic        busy
);

  logic armed = 1'b0;
  logic taken;

  always_ff @(posedge clk) begin
    if (!rst_n) armed <= 1'b1;
  end

  // The plan opens the settings gate for any write while the engine is not
  // busy; the register map then ignores those to read-only and unnamed
  // addresses
  assign taken = access_valid && access_write && !busy;

  initial gce_gating_pkg::add_gate("settings", $sformatf("%s.u_settings_gate",
                                   gce_gating_pkg::owner($sformatf("%m"))));

  gce_gating_gate #(.GROUP("settings")) u_settings (
    .clk        (clk),
    .armed      (armed),
    .judge      (1'b1),
    .scan_en    (scan_en),
    .enable     (u_settings_gate.enable),
    .test_enable(u_settings_gate.test_enable),
    .expected   (!rst_n || taken)
  );

endmodule

bind gce_ctrl_regs gce_gating_settings_check u_gating_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .scan_en     (scan_en),
  .access_valid(access_valid),
  .access_write(access_write),
  .busy        (busy_q)
);

// Tile datapath, from the token at the tile pins
// Operand registers for a token at the pins, product registers for one at
// the operand stage, sum registers for one at the product stage, and at the
// sum stage its slot's accumulator, or on the last tap its drain entry. A
// weight bank opens for a load of that bank.
module gce_gating_tile_check
  import gce_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic [LANES-1:0] op_valid,
  input logic [2:0]       op_slot,
  input logic             op_last,
  input logic             wgt_load,
  input logic             wgt_load_bank
);

  logic             armed = 1'b0;
  logic [LANES-1:0] operand_valid_q;
  logic [LANES-1:0] product_valid_q;
  logic [LANES-1:0] sum_valid_q;
  logic [2:0]       operand_slot_q;
  logic [2:0]       product_slot_q;
  logic [2:0]       sum_slot_q;
  logic             operand_last_q;
  logic             product_last_q;
  logic             sum_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) armed <= 1'b1;
    if (!rst_n) begin
      operand_valid_q <= '0;
      product_valid_q <= '0;
      sum_valid_q <= '0;
      operand_slot_q <= '0;
      product_slot_q <= '0;
      sum_slot_q <= '0;
      operand_last_q <= 1'b0;
      product_last_q <= 1'b0;
      sum_last_q <= 1'b0;
    end else begin
      operand_valid_q <= op_valid;
      product_valid_q <= operand_valid_q;
      sum_valid_q <= product_valid_q;
      operand_slot_q <= op_slot;
      product_slot_q <= operand_slot_q;
      sum_slot_q <= product_slot_q;
      operand_last_q <= op_last;
      product_last_q <= operand_last_q;
      sum_last_q <= product_last_q;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : check_lane
    initial begin
      gce_gating_pkg::add_gate("operand", $sformatf("%s.g_lane[%0d].u_lane.u_operand_gate",
                               gce_gating_pkg::owner($sformatf("%m")), l));
      gce_gating_pkg::add_gate("sum", $sformatf("%s.g_lane[%0d].u_lane.u_sum_gate",
                               gce_gating_pkg::owner($sformatf("%m")), l));
    end

    gce_gating_gate #(.GROUP("operand")) u_operand (
      .clk        (clk),
      .armed      (armed),
      .judge      (1'b1),
      .scan_en    (scan_en),
      .enable     (g_lane[l].u_lane.u_operand_gate.enable),
      .test_enable(g_lane[l].u_lane.u_operand_gate.test_enable),
      .expected   (op_valid[l])
    );

    for (genvar j = 0; j < 4; j++) begin : check_channel
      initial gce_gating_pkg::add_gate("product", $sformatf("%s.g_lane[%0d].u_lane.g_channel[%0d].u_product_gate",
                                       gce_gating_pkg::owner($sformatf("%m")), l, j));

      gce_gating_gate #(.GROUP("product")) u_product (
        .clk        (clk),
        .armed      (armed),
        .judge      (1'b1),
        .scan_en    (scan_en),
        .enable     (g_lane[l].u_lane.g_channel[j].u_product_gate.enable),
        .test_enable(g_lane[l].u_lane.g_channel[j].u_product_gate.test_enable),
        .expected   (operand_valid_q[l])
      );
    end

    gce_gating_gate #(.GROUP("sum")) u_sum (
      .clk        (clk),
      .armed      (armed),
      .judge      (1'b1),
      .scan_en    (scan_en),
      .enable     (g_lane[l].u_lane.u_sum_gate.enable),
      .test_enable(g_lane[l].u_lane.u_sum_gate.test_enable),
      .expected   (product_valid_q[l])
    );

    for (genvar s = 0; s < SLOTS; s++) begin : check_slot
      initial begin
        gce_gating_pkg::add_gate("accumulator", $sformatf("%s.g_lane[%0d].u_lane.g_gate[%0d].u_accumulator_gate",
                                 gce_gating_pkg::owner($sformatf("%m")), l, s));
        gce_gating_pkg::add_gate("drain", $sformatf("%s.g_lane[%0d].u_lane.g_gate[%0d].u_drain_gate",
                                 gce_gating_pkg::owner($sformatf("%m")), l, s));
      end

      gce_gating_gate #(.GROUP("accumulator")) u_accumulator (
        .clk        (clk),
        .armed      (armed),
        .judge      (1'b1),
        .scan_en    (scan_en),
        .enable     (g_lane[l].u_lane.g_gate[s].u_accumulator_gate.enable),
        .test_enable(g_lane[l].u_lane.g_gate[s].u_accumulator_gate.test_enable),
        .expected   (sum_valid_q[l] && sum_slot_q == 3'(s) && !sum_last_q)
      );

      gce_gating_gate #(.GROUP("drain")) u_drain (
        .clk        (clk),
        .armed      (armed),
        .judge      (1'b1),
        .scan_en    (scan_en),
        .enable     (g_lane[l].u_lane.g_gate[s].u_drain_gate.enable),
        .test_enable(g_lane[l].u_lane.g_gate[s].u_drain_gate.test_enable),
        .expected   (sum_valid_q[l] && sum_slot_q == 3'(s) && sum_last_q)
      );
    end
  end

  for (genvar b = 0; b < 2; b++) begin : check_bank
    initial gce_gating_pkg::add_gate("weight_bank", $sformatf("%s.u_weight.g_bank[%0d].u_gate",
                                     gce_gating_pkg::owner($sformatf("%m")), b));

    gce_gating_gate #(.GROUP("weight_bank")) u_bank (
      .clk        (clk),
      .armed      (armed),
      .judge      (1'b1),
      .scan_en    (scan_en),
      .enable     (u_weight.g_bank[b].u_gate.enable),
      .test_enable(u_weight.g_bank[b].u_gate.test_enable),
      .expected   (wgt_load && wgt_load_bank == 1'(b))
    );
  end

endmodule

bind gce_tile gce_gating_tile_check u_gating_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .scan_en      (scan_en),
  .op_valid     (op_valid),
  .op_slot      (op_slot),
  .op_last      (op_last),
  .wgt_load     (wgt_load),
  .wgt_load_bank(wgt_load_bank)
);

// Requantizer: stage k for a drain read k + 1 edges after it reached the
// pins, and res_valid one edge after the last stage
module gce_gating_requant_check
  import gce_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic drain_valid,
  input logic res_valid
);

  logic                     armed = 1'b0;
  logic [REQUANT_LATENCY:0] read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) armed <= 1'b1;
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= {read_q[REQUANT_LATENCY-1:0], drain_valid};
    end
  end

  a_latency : assert property (@(posedge clk) disable iff (!armed) res_valid == read_q[REQUANT_LATENCY])
    else if (gce_gating_pkg::fail("requant_result"))
      $error("gating requant_result: res_valid %b, drain read %0d edges before %b", res_valid,
             REQUANT_LATENCY + 1, read_q[REQUANT_LATENCY]);

  initial begin
    gce_gating_pkg::add_gate("requant_select", $sformatf("%s.u_select_gate", gce_gating_pkg::owner($sformatf("%m"))));
    gce_gating_pkg::add_gate("requant_multiply", $sformatf("%s.u_multiply_gate",
                             gce_gating_pkg::owner($sformatf("%m"))));
    gce_gating_pkg::add_gate("requant_round", $sformatf("%s.u_round_gate", gce_gating_pkg::owner($sformatf("%m"))));
    gce_gating_pkg::add_gate("requant_coarse", $sformatf("%s.u_coarse_gate", gce_gating_pkg::owner($sformatf("%m"))));
    gce_gating_pkg::add_gate("requant_fine", $sformatf("%s.u_fine_gate", gce_gating_pkg::owner($sformatf("%m"))));
    gce_gating_pkg::add_gate("requant_result", $sformatf("%s.u_result_gate", gce_gating_pkg::owner($sformatf("%m"))));
  end

  gce_gating_gate #(.GROUP("requant_select")) u_select (
    .clk        (clk),
    .armed      (armed),
    .judge      (1'b1),
    .scan_en    (scan_en),
    .enable     (u_select_gate.enable),
    .test_enable(u_select_gate.test_enable),
    .expected   (read_q[0])
  );

  gce_gating_gate #(.GROUP("requant_multiply")) u_multiply (
    .clk        (clk),
    .armed      (armed),
    .judge      (1'b1),
    .scan_en    (scan_en),
    .enable     (u_multiply_gate.enable),
    .test_enable(u_multiply_gate.test_enable),
    .expected   (read_q[1])
  );

  gce_gating_gate #(.GROUP("requant_round")) u_round (
    .clk        (clk),
    .armed      (armed),
    .judge      (1'b1),
    .scan_en    (scan_en),
    .enable     (u_round_gate.enable),
    .test_enable(u_round_gate.test_enable),
    .expected   (read_q[2])
  );

  gce_gating_gate #(.GROUP("requant_coarse")) u_coarse (
    .clk        (clk),
    .armed      (armed),
    .judge      (1'b1),
    .scan_en    (scan_en),
    .enable     (u_coarse_gate.enable),
    .test_enable(u_coarse_gate.test_enable),
    .expected   (read_q[3])
  );

  gce_gating_gate #(.GROUP("requant_fine")) u_fine (
    .clk        (clk),
    .armed      (armed),
    .judge      (1'b1),
    .scan_en    (scan_en),
    .enable     (u_fine_gate.enable),
    .test_enable(u_fine_gate.test_enable),
    .expected   (read_q[4])
  );

  gce_gating_gate #(.GROUP("requant_result")) u_result (
    .clk        (clk),
    .armed      (armed),
    .judge      (1'b1),
    .scan_en    (scan_en),
    .enable     (u_result_gate.enable),
    .test_enable(u_result_gate.test_enable),
    .expected   (read_q[5])
  );

endmodule

bind gce_requantizer gce_gating_requant_check u_gating_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .scan_en    (scan_en),
  .drain_valid(drain_valid),
  .res_valid  (res_valid)
);

// Channel parameters: the write data register for a parameter write at the
// pins, and a channel's field one edge later for a write of that field
module gce_gating_params_check
  import gce_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       param_valid,
  input logic [1:0] param_channel,
  input logic [1:0] param_field
);

  logic       armed = 1'b0;
  logic       write_q;
  logic [1:0] channel_q;
  logic [1:0] field_q;

  always_ff @(posedge clk) begin
    if (!rst_n) armed <= 1'b1;
    if (!rst_n) begin
      write_q <= 1'b0;
      channel_q <= '0;
      field_q <= '0;
    end else begin
      write_q <= param_valid;
      channel_q <= param_channel;
      field_q <= param_field;
    end
  end

  initial gce_gating_pkg::add_gate("param_write", $sformatf("%s.u_write_gate", gce_gating_pkg::owner($sformatf("%m"))));

  gce_gating_gate #(.GROUP("param_write")) u_write (
    .clk        (clk),
    .armed      (armed),
    .judge      (1'b1),
    .scan_en    (scan_en),
    .enable     (u_write_gate.enable),
    .test_enable(u_write_gate.test_enable),
    .expected   (param_valid)
  );

  for (genvar j = 0; j < 4; j++) begin : check_channel
    logic channel_write;

    assign channel_write = write_q && channel_q == 2'(j);

    initial begin
      gce_gating_pkg::add_gate("param_bias", $sformatf("%s.g_channel[%0d].u_bias_gate",
                               gce_gating_pkg::owner($sformatf("%m")), j));
      gce_gating_pkg::add_gate("param_scale", $sformatf("%s.g_channel[%0d].u_scale_gate",
                               gce_gating_pkg::owner($sformatf("%m")), j));
      gce_gating_pkg::add_gate("param_shift", $sformatf("%s.g_channel[%0d].u_shift_gate",
                               gce_gating_pkg::owner($sformatf("%m")), j));
    end

    gce_gating_gate #(.GROUP("param_bias")) u_bias (
      .clk        (clk),
      .armed      (armed),
      .judge      (1'b1),
      .scan_en    (scan_en),
      .enable     (g_channel[j].u_bias_gate.enable),
      .test_enable(g_channel[j].u_bias_gate.test_enable),
      .expected   (channel_write && field_q == FIELD_BIAS)
    );

    gce_gating_gate #(.GROUP("param_scale")) u_scale (
      .clk        (clk),
      .armed      (armed),
      .judge      (1'b1),
      .scan_en    (scan_en),
      .enable     (g_channel[j].u_scale_gate.enable),
      .test_enable(g_channel[j].u_scale_gate.test_enable),
      .expected   (channel_write && field_q == FIELD_SCALE)
    );

    gce_gating_gate #(.GROUP("param_shift")) u_shift (
      .clk        (clk),
      .armed      (armed),
      .judge      (1'b1),
      .scan_en    (scan_en),
      .enable     (g_channel[j].u_shift_gate.enable),
      .test_enable(g_channel[j].u_shift_gate.test_enable),
      .expected   (channel_write && field_q == FIELD_SHIFT)
    );
  end

endmodule

bind gce_channel_params gce_gating_params_check u_gating_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .scan_en      (scan_en),
  .param_valid  (param_valid),
  .param_channel(param_channel),
  .param_field  (param_field)
);

// Tally at the end of the run
module gce_gating_report;

  final begin
    gce_gating_pkg::report();
  end

endmodule

bind gce_top gce_gating_report u_gating_check ();
