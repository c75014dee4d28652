// Requantizer of the tile's drain buffer
//
// One drain entry is read per cycle. We multiply it by the channel's scale
// in carry-save form with the rounding offset as an extra row, so the
// carry-propagate add gives the product already rounded, and the arithmetic
// shift then gives round to nearest with ties away from zero. A negative
// product gets an offset one smaller than a positive one, which is what
// rounds its ties away from zero. The result is saturated to INT8 and
// optionally clamped at zero. The data registers of each stage are clocked
// through a gate that opens only for a valid read at the stage before.
module gce_requantizer
  import gce_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              relu_en,
  input  logic                              drain_valid,
  input  logic [LANE_BITS-1:0]              drain_lane,
  input  logic [2:0]                        drain_slot,
  input  logic [1:0]                        drain_channel,
  input  logic [LANES-1:0][3:0][7:0][23:0]  drain_data,
  input  logic [3:0][15:0]                  scale,
  input  logic [3:0][4:0]                   shift,
  output logic                              res_valid,
  output logic [7:0]                        res_data
);

  // Pin registers
  logic read_valid_q;
  logic [LANE_BITS-1:0] read_lane_q;
  logic [2:0] read_slot_q;
  logic [1:0] read_channel_q;
  logic relu_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_lane_q <= '0;
      read_slot_q <= '0;
      read_channel_q <= '0;
      relu_q <= 1'b0;
    end else begin
      read_valid_q <= drain_valid;
      read_lane_q <= drain_lane;
      read_slot_q <= drain_slot;
      read_channel_q <= drain_channel;
      relu_q <= relu_en;
    end
  end

  // Select stage
  logic select_valid_q;
  logic [23:0] select_value_q;
  logic [15:0] select_scale_q;
  logic [4:0] select_shift_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
    end else begin
      select_valid_q <= read_valid_q;
    end
  end

  logic select_clk;

  clock_gate u_select_gate (
    .clk        (clk),
    .enable     (read_valid_q),
    .test_enable(scan_en),
    .gated_clk  (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_value_q <= drain_data[read_lane_q][read_channel_q][read_slot_q];
    select_scale_q <= scale[read_channel_q];
    select_shift_q <= shift[read_channel_q];
  end

  // Multiply stage: partial products of the signed value and unsigned scale
  logic [23:0] value;
  logic [15:0] multiplier;
  logic [39:0] partial [16];

  assign value = select_value_q;
  assign multiplier = select_scale_q;

  // Baugh-Wooley sign handling, with the constant 2^23 - 2^39 folded into rows 0 and 15
  assign partial[0] = {15'b0, ~(multiplier[0] & value[23]), multiplier[0] & value[23], value[22:0] & {23{multiplier[0]}}};

  for (genvar k = 1; k < 15; k++) begin : g_partial
    assign partial[k] = 40'({~(multiplier[k] & value[23]), value[22:0] & {23{multiplier[k]}}}) << k;
  end

  assign partial[15] = {1'b1, ~(multiplier[15] & value[23]), value[22:0] & {23{multiplier[15]}}, 15'b0};

  // Rounding offset: 2^(shift-1) for a positive product, 2^(shift-1) - 1 for a negative one
  logic negative;
  logic [4:0] half_bit;
  logic [39:0] offset;

  assign negative = value[23] & (|multiplier);
  assign half_bit = select_shift_q - 5'd1;

  for (genvar k = 0; k < 31; k++) begin : g_offset
    assign offset[k] = (select_shift_q != 5'd0) & (negative ? (5'(k) < half_bit) : (5'(k) == half_bit));
  end

  assign offset[39:31] = '0;

  // Level 1: seventeen rows to twelve
  logic [39:0] level1_sum [5];
  logic [39:1] level1_carry [5];

  for (genvar g = 0; g < 5; g++) begin : g_level1
    gce_csa #(.WIDTH(40)) u_csa (
      .a    (partial[3*g]),
      .b    (partial[3*g+1]),
      .c    (partial[3*g+2]),
      .sum  (level1_sum[g]),
      .carry(level1_carry[g])
    );
  end

  // Level 2: twelve rows to eight
  logic [39:0] level2_sum [4];
  logic [39:1] level2_carry [4];

  gce_csa #(.WIDTH(40)) u_level2_a (
    .a    (level1_sum[0]),
    .b    ({level1_carry[0], 1'b0}),
    .c    (level1_sum[1]),
    .sum  (level2_sum[0]),
    .carry(level2_carry[0])
  );

  gce_csa #(.WIDTH(40)) u_level2_b (
    .a    ({level1_carry[1], 1'b0}),
    .b    (level1_sum[2]),
    .c    ({level1_carry[2], 1'b0}),
    .sum  (level2_sum[1]),
    .carry(level2_carry[1])
  );

  gce_csa #(.WIDTH(40)) u_level2_c (
    .a    (level1_sum[3]),
    .b    ({level1_carry[3], 1'b0}),
    .c    (level1_sum[4]),
    .sum  (level2_sum[2]),
    .carry(level2_carry[2])
  );

  gce_csa #(.WIDTH(40)) u_level2_d (
    .a    ({level1_carry[4], 1'b0}),
    .b    (partial[15]),
    .c    (offset),
    .sum  (level2_sum[3]),
    .carry(level2_carry[3])
  );

  // Level 3: eight rows to six
  logic [39:0] level3_sum [2];
  logic [39:1] level3_carry [2];

  gce_csa #(.WIDTH(40)) u_level3_a (
    .a    (level2_sum[0]),
    .b    ({level2_carry[0], 1'b0}),
    .c    (level2_sum[1]),
    .sum  (level3_sum[0]),
    .carry(level3_carry[0])
  );

  gce_csa #(.WIDTH(40)) u_level3_b (
    .a    ({level2_carry[1], 1'b0}),
    .b    (level2_sum[2]),
    .c    ({level2_carry[2], 1'b0}),
    .sum  (level3_sum[1]),
    .carry(level3_carry[1])
  );

  // Level 4: six rows to four
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] level4_sum [2];
  logic [39:1] level4_carry [2];
  /* verilator lint_on UNUSEDSIGNAL */

  gce_csa #(.WIDTH(40)) u_level4_a (
    .a    (level3_sum[0]),
    .b    ({level3_carry[0], 1'b0}),
    .c    (level3_sum[1]),
    .sum  (level4_sum[0]),
    .carry(level4_carry[0])
  );

  gce_csa #(.WIDTH(40)) u_level4_b (
    .a    ({level3_carry[1], 1'b0}),
    .b    (level2_sum[3]),
    .c    ({level2_carry[3], 1'b0}),
    .sum  (level4_sum[1]),
    .carry(level4_carry[1])
  );

  // The bits of the four rows that the tree always leaves at one value are
  // not registered: bits 39:38 of sum row 0 (zero), bit 39 of sum row 1 (one),
  // bits 39:33 and 4:1 of carry row 0 and bits 10:1 of carry row 1 (zero).
  logic multiply_valid_q;
  logic [4:0] multiply_shift_q;
  logic [37:0] multiply_sum0_q;
  logic [32:5] multiply_carry0_q;
  logic [38:0] multiply_sum1_q;
  logic [39:11] multiply_carry1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid_q <= 1'b0;
    end else begin
      multiply_valid_q <= select_valid_q;
    end
  end

  logic multiply_clk;

  clock_gate u_multiply_gate (
    .clk        (clk),
    .enable     (select_valid_q),
    .test_enable(scan_en),
    .gated_clk  (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    multiply_shift_q <= select_shift_q;
    multiply_sum0_q <= level4_sum[0][37:0];
    multiply_carry0_q <= level4_carry[0][32:5];
    multiply_sum1_q <= level4_sum[1][38:0];
    multiply_carry1_q <= level4_carry[1][39:11];
  end

  // Round stage: four rows to two, then the carry-propagate add
  logic [39:0] level5_sum;
  logic [39:1] level5_carry;
  logic [39:0] level6_sum;
  logic [39:1] level6_carry;

  gce_csa #(.WIDTH(40)) u_level5 (
    .a    ({2'b00, multiply_sum0_q}),
    .b    ({7'b0, multiply_carry0_q, 5'b0}),
    .c    ({1'b1, multiply_sum1_q}),
    .sum  (level5_sum),
    .carry(level5_carry)
  );

  gce_csa #(.WIDTH(40)) u_level6 (
    .a    (level5_sum),
    .b    ({level5_carry, 1'b0}),
    .c    ({multiply_carry1_q, 11'b0}),
    .sum  (level6_sum),
    .carry(level6_carry)
  );

  logic round_valid_q;
  logic [4:0] round_shift_q;
  logic [39:0] round_value_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid_q <= 1'b0;
    end else begin
      round_valid_q <= multiply_valid_q;
    end
  end

  logic round_clk;

  clock_gate u_round_gate (
    .clk        (clk),
    .enable     (multiply_valid_q),
    .test_enable(scan_en),
    .gated_clk  (round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_shift_q <= multiply_shift_q;
    round_value_q <= level6_sum + {level6_carry, 1'b0};
  end

  // Coarse shift stage: multiples of four
  logic coarse_valid_q;
  logic [1:0] coarse_shift_q;
  logic [39:0] coarse_value_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_valid_q <= 1'b0;
    end else begin
      coarse_valid_q <= round_valid_q;
    end
  end

  logic coarse_clk;

  clock_gate u_coarse_gate (
    .clk        (clk),
    .enable     (round_valid_q),
    .test_enable(scan_en),
    .gated_clk  (coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse_shift_q <= round_shift_q[1:0];
    coarse_value_q <= signed'(round_value_q) >>> {round_shift_q[4:2], 2'b00};
  end

  // Fine shift stage and range check
  logic [39:0] shifted;
  logic in_range;

  assign shifted = signed'(coarse_value_q) >>> coarse_shift_q;
  assign in_range = (shifted[39:7] == {33{shifted[39]}});

  logic fine_valid_q;
  logic [7:0] fine_low_q;
  logic fine_overflow_q;
  logic fine_negative_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fine_valid_q <= 1'b0;
    end else begin
      fine_valid_q <= coarse_valid_q;
    end
  end

  logic fine_clk;

  clock_gate u_fine_gate (
    .clk        (clk),
    .enable     (coarse_valid_q),
    .test_enable(scan_en),
    .gated_clk  (fine_clk)
  );

  always_ff @(posedge fine_clk) begin
    fine_low_q <= shifted[7:0];
    fine_overflow_q <= ~in_range;
    fine_negative_q <= shifted[39];
  end

  // Saturate and clamp
  logic [7:0] saturated;
  logic [7:0] result;

  assign saturated = fine_overflow_q ? (fine_negative_q ? 8'h80 : 8'h7f) : fine_low_q;
  assign result = (relu_q & saturated[7]) ? 8'h00 : saturated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= fine_valid_q;
    end
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (fine_valid_q),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_data <= result;
  end

endmodule
