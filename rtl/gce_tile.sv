// Group tile of Manduria-GCE
//
// The tile computes the four output channels of one channel group for every
// voxel lane. A token and its operand bytes enter at the pins, the products
// are reduced to two rows each, the rows of a channel are summed, and the sum
// is accumulated into the token's slot or, on the last tap, written into the
// drain buffer, from which the requantizer reads one channel per cycle.
//
// Slice (l, i) holds operand byte i of lane l and every register of output
// channel i of lane l. The placement script finds them by these names:
//
//   g_lane[l].u_lane.g_channel[i].operand_q[7:0]
//   g_lane[l].u_lane.g_channel[i].g_product[k].product_sum_q[14:0]
//   g_lane[l].u_lane.g_channel[i].g_product[k].product_carry_q[15:5]
//   g_lane[l].u_lane.g_channel[i].sum_q[17:0]
//   g_lane[l].u_lane.g_channel[i].g_slot[s].accumulator_q[23:0]
//   g_lane[l].u_lane.g_channel[i].g_slot[s].drain_q[23:0]
//
// with k the operand of the product (0 to 3) and s the slot (0 to 7).
module gce_tile
  import gce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [LANES-1:0]            op_valid,
  input  logic [2:0]                  op_slot,
  input  logic                        op_first,
  input  logic                        op_last,
  input  logic                        op_bank,
  input  logic [32*LANES-1:0]         op_data,
  input  logic                        wgt_load,
  input  logic                        wgt_load_bank,
  input  logic [127:0]                wgt_load_data,
  input  logic                        relu_en,
  input  logic                        param_valid,
  input  logic [1:0]                  param_channel,
  input  logic [1:0]                  param_field,
  input  logic [19:0]                 param_data,
  input  logic                        drain_valid,
  input  logic [LANE_BITS-1:0]        drain_lane,
  input  logic [2:0]                  drain_slot,
  input  logic [1:0]                  drain_channel,
  output logic                        res_valid,
  output logic [7:0]                  res_data,
  input  logic                        scan_en,
  // Chains are stitched in the layout, so scan_in has no load in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // Token at the operand stage
  logic [LANES-1:0] operand_valid_q;
  logic [2:0] operand_slot_q;
  logic operand_first_q;
  logic operand_last_q;
  logic operand_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid_q <= '0;
      operand_slot_q <= '0;
      operand_first_q <= 1'b0;
      operand_last_q <= 1'b0;
      operand_bank_q <= 1'b0;
    end else begin
      operand_valid_q <= op_valid;
      operand_slot_q <= op_slot;
      operand_first_q <= op_first;
      operand_last_q <= op_last;
      operand_bank_q <= op_bank;
    end
  end

  // Token at the product stage
  logic [LANES-1:0] product_valid_q;
  logic [2:0] product_slot_q;
  logic product_first_q;
  logic product_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid_q <= '0;
      product_slot_q <= '0;
      product_first_q <= 1'b0;
      product_last_q <= 1'b0;
    end else begin
      product_valid_q <= operand_valid_q;
      product_slot_q <= operand_slot_q;
      product_first_q <= operand_first_q;
      product_last_q <= operand_last_q;
    end
  end

  // Weights and channel parameters
  logic [127:0] weight;
  logic [3:0][19:0] bias;
  logic [3:0][15:0] scale;
  logic [3:0][4:0] shift;

  gce_weight_register u_weight (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (wgt_load),
    .load_bank(wgt_load_bank),
    .load_data(wgt_load_data),
    .read_bank(operand_bank_q),
    .weight   (weight)
  );

  gce_channel_params u_params (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .param_valid  (param_valid),
    .param_channel(param_channel),
    .param_field  (param_field),
    .param_data   (param_data),
    .bias         (bias),
    .scale        (scale),
    .shift        (shift)
  );

  // MAC lanes
  logic [LANES-1:0][3:0][7:0][23:0] drain_data;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    gce_mac_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .op_data      (op_data[32*l +: 32]),
      .operand_load (op_valid[l]),
      .weight       (weight),
      .operand_valid(operand_valid_q[l]),
      .product_valid(product_valid_q[l]),
      .product_slot (product_slot_q),
      .product_first(product_first_q),
      .product_last (product_last_q),
      .bias         (bias),
      .drain        (drain_data[l])
    );
  end

  // Requantizer
  gce_requantizer u_requantizer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .relu_en      (relu_en),
    .drain_valid  (drain_valid),
    .drain_lane   (drain_lane),
    .drain_slot   (drain_slot),
    .drain_channel(drain_channel),
    .drain_data   (drain_data),
    .scale        (scale),
    .shift        (shift),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

  assign scan_out = '0;

  // Checks start after the first reset edge, so that the state from before
  // any reset is never judged. The flop feeds only the checks.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // A bank loaded under a token that reads it in the next cycle would mix two taps
  a_bank_not_in_use : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(wgt_load && (|op_valid) && (op_bank == wgt_load_bank)));

endmodule
