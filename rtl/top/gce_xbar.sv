// Shuffle crossbar from the return pins to the tile operand registers
// The return beat is captured in bank order above its pins at edge 1 and copied
// into one column bus register per tile column at edge 2, where the selects are
// worked out from the token's columns and the shuffle table. Each column then
// picks its two tiles' operand bytes into the output registers at edge 3. The
// token travels alongside, and one more copy of it at edge 3 serves the weight
// prefetch and the collector.
//
// Every data register is clocked through a gate that opens only when its
// value can change: a bank of the input register for a return beat, a bank of
// a column bus register in the cycle after one, and the selects and output
// bytes of a row lane for a valid token.
module gce_xbar
  import gce_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,

  input  logic [CHANNELS*6-1:0]      shuffle_table,

  // Return pins
  input  logic                       act_ret_valid,
  input  logic [384*LANES-1:0]       act_ret_data,

  // Token at edge 1
  input  logic                       tok_valid,
  input  logic [LANES-1:0]           tok_lane_valid,
  input  logic [LANES-1:0]           tok_lane_zero,
  input  logic [4*LANES-1:0]         tok_column,
  input  logic [2:0]                 tok_slot,
  input  logic                       tok_first,
  input  logic                       tok_last,
  input  logic                       tok_bank,

  // Tile operand buses, tile t in slice t
  output logic [TILES*LANES-1:0]     op_valid,
  output logic [TILES*3-1:0]         op_slot,
  output logic [TILES-1:0]           op_first,
  output logic [TILES-1:0]           op_last,
  output logic [TILES-1:0]           op_bank,
  output logic [TILES*32*LANES-1:0]  op_data,

  // Token at edge 3
  output logic                       tok3_valid,
  output logic [LANES-1:0]           tok3_lane_valid,
  output logic [4*LANES-1:0]         tok3_column,
  output logic [2:0]                 tok3_slot,
  output logic                       tok3_last,
  output logic                       tok3_bank
);

  // Input register in bank order
  logic [384*LANES-1:0] bus;

  for (genvar b = 0; b < TILES; b++) begin : bank
    logic bank_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (act_ret_valid),
      .test_enable(scan_en),
      .gated_clk  (bank_clk)
    );

    for (genvar l = 0; l < LANES; l++) begin : lane
      for (genvar j = 0; j < 4; j++) begin : octet
        logic [7:0] data_q;

        always_ff @(posedge bank_clk) begin
          data_q <= act_ret_data[32*(LANES*b+l)+8*j +: 8];
        end

        assign bus[32*(LANES*b+l)+8*j +: 8] = data_q;
      end
    end
  end

  // Tile columns
  for (genvar c = 0; c < TILES/2; c++) begin : column
    gce_xbar_column u_column (
      .clk           (clk),
      .core_rst_n    (core_rst_n),
      .scan_en       (scan_en),
      .shuffle_table (shuffle_table[48*c +: 48]),
      .ret_valid     (act_ret_valid),
      .bus           (bus),
      .tok_valid     (tok_valid),
      .tok_lane_valid(tok_lane_valid),
      .tok_lane_zero (tok_lane_zero),
      .tok_column    (tok_column),
      .tok_slot      (tok_slot),
      .tok_first     (tok_first),
      .tok_last      (tok_last),
      .tok_bank      (tok_bank),
      .op_valid      (op_valid[2*LANES*c +: 2*LANES]),
      .op_slot       (op_slot[6*c +: 6]),
      .op_first      (op_first[2*c +: 2]),
      .op_last       (op_last[2*c +: 2]),
      .op_bank       (op_bank[2*c +: 2]),
      .op_data       (op_data[64*LANES*c +: 64*LANES])
    );
  end

  // Token copy for the weight prefetch and the collector
  logic                 valid_2_q;
  logic [LANES-1:0]     lane_valid_2_q;
  logic [4*LANES-1:0]   column_2_q;
  logic [2:0]           slot_2_q;
  logic                 last_2_q;
  logic                 bank_2_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid_2_q <= 1'b0;
      lane_valid_2_q <= '0;
      column_2_q <= '0;
      slot_2_q <= '0;
      last_2_q <= 1'b0;
      bank_2_q <= 1'b0;
      tok3_valid <= 1'b0;
      tok3_lane_valid <= '0;
      tok3_column <= '0;
      tok3_slot <= '0;
      tok3_last <= 1'b0;
      tok3_bank <= 1'b0;
    end else begin
      valid_2_q <= tok_valid;
      lane_valid_2_q <= tok_lane_valid & {LANES{tok_valid}};
      column_2_q <= tok_column;
      slot_2_q <= tok_slot;
      last_2_q <= tok_last;
      bank_2_q <= tok_bank;
      tok3_valid <= valid_2_q;
      tok3_lane_valid <= lane_valid_2_q;
      tok3_column <= column_2_q;
      tok3_slot <= slot_2_q;
      tok3_last <= last_2_q;
      tok3_bank <= bank_2_q;
    end
  end

endmodule
