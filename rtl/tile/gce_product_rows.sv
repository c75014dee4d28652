// Signed 8x8 product reduced to two rows
//
// The partial products follow the modified Baugh-Wooley scheme. Of its
// correction constant 2^8 - 2^15 we add only 2^8, so the two rows sum to the
// product plus 2^15. That sum lies between 16,512 and 49,152, so every row
// stays below 2^16 and no carry is lost at the top. The sum stage takes the
// 2^15 back out.
//
// Bit 15 of the sum row and bits 4:1 of the carry row are always zero, since
// few partial products reach the lowest columns, so they are not passed on.
module gce_product_rows (
  input  logic [7:0]  activation,
  input  logic [7:0]  weight,
  output logic [14:0] sum_row,
  output logic [15:5] carry_row
);

  logic [15:0] partial [8];

  // Partial products
  assign partial[0] = {7'b0, 1'b1, ~(activation[7] & weight[0]), activation[6:0] & {7{weight[0]}}};

  for (genvar j = 1; j < 7; j++) begin : g_partial
    assign partial[j] = {8'b0, ~(activation[7] & weight[j]), activation[6:0] & {7{weight[j]}}} << j;
  end

  assign partial[7] = {1'b0, activation[7] & weight[7], ~(activation[6:0] & {7{weight[7]}}), 7'b0};

  // Level 1: eight rows to six
  logic [15:0] level1_sum [2];
  logic [15:1] level1_carry [2];

  gce_csa #(.WIDTH(16)) u_level1_a (
    .a    (partial[0]),
    .b    (partial[1]),
    .c    (partial[2]),
    .sum  (level1_sum[0]),
    .carry(level1_carry[0])
  );

  gce_csa #(.WIDTH(16)) u_level1_b (
    .a    (partial[3]),
    .b    (partial[4]),
    .c    (partial[5]),
    .sum  (level1_sum[1]),
    .carry(level1_carry[1])
  );

  // Level 2: six rows to four
  logic [15:0] level2_sum [2];
  logic [15:1] level2_carry [2];

  gce_csa #(.WIDTH(16)) u_level2_a (
    .a    (level1_sum[0]),
    .b    ({level1_carry[0], 1'b0}),
    .c    (level1_sum[1]),
    .sum  (level2_sum[0]),
    .carry(level2_carry[0])
  );

  gce_csa #(.WIDTH(16)) u_level2_b (
    .a    ({level1_carry[1], 1'b0}),
    .b    (partial[6]),
    .c    (partial[7]),
    .sum  (level2_sum[1]),
    .carry(level2_carry[1])
  );

  // Level 3: four rows to three
  logic [15:0] level3_sum;
  logic [15:1] level3_carry;

  gce_csa #(.WIDTH(16)) u_level3 (
    .a    (level2_sum[0]),
    .b    ({level2_carry[0], 1'b0}),
    .c    (level2_sum[1]),
    .sum  (level3_sum),
    .carry(level3_carry)
  );

  // Level 4: three rows to two
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] level4_sum;
  logic [15:1] level4_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  gce_csa #(.WIDTH(16)) u_level4 (
    .a    (level3_sum),
    .b    ({level3_carry, 1'b0}),
    .c    ({level2_carry[1], 1'b0}),
    .sum  (level4_sum),
    .carry(level4_carry)
  );

  assign sum_row = level4_sum[14:0];
  assign carry_row = level4_carry[15:5];

endmodule
