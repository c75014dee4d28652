// One tile column of the shuffle crossbar
// The column takes its own copy of the whole return bus at edge 2, together
// with the token and the byte selects of its two tiles, and picks every operand
// byte with a one-of-48 select into the output registers at edge 3. Row 0 feeds
// the front tile (2c) and row 1 the back tile (2c + 1).
//
// A bank of the bus register is clocked only in the cycle after a return beat,
// when its source can have changed, from the column's own copy of the return
// strobe. The selects of a row lane are clocked only with a valid token of
// that lane, and its output bytes one cycle later, so that a tile's operand
// bytes hold their last valid value between tokens.
module gce_xbar_column
  import gce_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic                      scan_en,

  input  logic [8*6-1:0]            shuffle_table,
  input  logic                      ret_valid,
  input  logic [384*LANES-1:0]      bus,

  input  logic                      tok_valid,
  input  logic [LANES-1:0]          tok_lane_valid,
  input  logic [LANES-1:0]          tok_lane_zero,
  input  logic [4*LANES-1:0]        tok_column,
  input  logic [2:0]                tok_slot,
  input  logic                      tok_first,
  input  logic                      tok_last,
  input  logic                      tok_bank,

  output logic [2*LANES-1:0]        op_valid,
  output logic [2*3-1:0]            op_slot,
  output logic [1:0]                op_first,
  output logic [1:0]                op_last,
  output logic [1:0]                op_bank,
  output logic [2*32*LANES-1:0]     op_data
);

  // Column bus register
  // The six columns hold equal copies of this register, which synthesis is told
  // to keep. Each copy is placed under its own tile column, so the long wire
  // from the input register is a stage of its own and the selects read only
  // local wires.
  logic [384*LANES-1:0] column_bus;
  logic                 bus_load_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bus_load_q <= 1'b0;
    end else begin
      bus_load_q <= ret_valid;
    end
  end

  for (genvar b = 0; b < TILES; b++) begin : bank
    logic bank_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (bus_load_q),
      .test_enable(scan_en),
      .gated_clk  (bank_clk)
    );

    for (genvar l = 0; l < LANES; l++) begin : lane
      for (genvar j = 0; j < 4; j++) begin : octet
        logic [7:0] bus_q;

        always_ff @(posedge bank_clk) begin
          bus_q <= bus[32*(LANES*b+l)+8*j +: 8];
        end

        assign column_bus[32*(LANES*b+l)+8*j +: 8] = bus_q;
      end
    end
  end

  // Token at edge 2
  logic [LANES-1:0] lane_valid_q;
  logic [LANES-1:0] lane_zero_q;
  logic [2:0]       slot_q;
  logic             first_q;
  logic             last_q;
  logic             bank_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lane_valid_q <= '0;
      lane_zero_q <= '0;
      slot_q <= '0;
      first_q <= 1'b0;
      last_q <= 1'b0;
      bank_q <= 1'b0;
    end else begin
      lane_valid_q <= tok_lane_valid & {LANES{tok_valid}};
      lane_zero_q <= tok_lane_zero;
      slot_q <= tok_slot;
      first_q <= tok_first;
      last_q <= tok_last;
      bank_q <= tok_bank;
    end
  end

  // Selects and output registers
  for (genvar r = 0; r < 2; r++) begin : row
    logic [LANES-1:0] valid_q;
    logic [2:0]       slot_out_q;
    logic             first_out_q;
    logic             last_out_q;
    logic             bank_out_q;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        valid_q <= '0;
        slot_out_q <= '0;
        first_out_q <= 1'b0;
        last_out_q <= 1'b0;
        bank_out_q <= 1'b0;
      end else begin
        valid_q <= lane_valid_q;
        slot_out_q <= slot_q;
        first_out_q <= first_q;
        last_out_q <= last_q;
        bank_out_q <= bank_q;
      end
    end

    assign op_valid[LANES*r +: LANES] = valid_q;
    assign op_slot[3*r +: 3] = slot_out_q;
    assign op_first[r] = first_out_q;
    assign op_last[r] = last_out_q;
    assign op_bank[r] = bank_out_q;

    for (genvar l = 0; l < LANES; l++) begin : lane
      logic select_clk;
      logic data_clk;

      clock_gate u_select_gate (
        .clk        (clk),
        .enable     (tok_valid & tok_lane_valid[l]),
        .test_enable(scan_en),
        .gated_clk  (select_clk)
      );

      clock_gate u_data_gate (
        .clk        (clk),
        .enable     (lane_valid_q[l]),
        .test_enable(scan_en),
        .gated_clk  (data_clk)
      );

      for (genvar i = 0; i < 4; i++) begin : operand
        logic [5:0]  channel;
        logic [4:0]  bank_sum;
        logic [4:0]  source_bank;
        logic [11:0] bank_select_q;
        logic [3:0]  byte_select_q;
        logic [7:0]  picked;
        logic [7:0]  data_q;

        // Source byte 4 ((c/4 + column) mod 12) + c mod 4, with c = SHUFFLE[o],
        // registered as a one-hot bank and a one-hot byte of that bank to keep
        // the decode out of the select stage
        assign channel = shuffle_table[6*(4*r+i) +: 6];
        assign bank_sum = {1'b0, channel[5:2]} + {1'b0, tok_column[4*l +: 4]};
        assign source_bank = (bank_sum >= 5'd12) ? bank_sum - 5'd12 : bank_sum;

        always_ff @(posedge select_clk) begin
          for (int b = 0; b < TILES; b++) begin
            bank_select_q[b] <= source_bank == 5'(b);
          end
          for (int j = 0; j < 4; j++) begin
            byte_select_q[j] <= channel[1:0] == 2'(j);
          end
        end

        always_comb begin
          picked = '0;
          for (int b = 0; b < TILES; b++) begin
            for (int j = 0; j < 4; j++) begin
              picked = picked | (column_bus[32*(LANES*b+l)+8*j +: 8] & {8{bank_select_q[b] & byte_select_q[j]}});
            end
          end
        end

        always_ff @(posedge data_clk) begin
          data_q <= lane_zero_q[l] ? 8'h00 : picked;
        end

        assign op_data[32*LANES*r+32*l+8*i +: 8] = data_q;
      end
    end
  end

endmodule
