// Sum of the four products of one output channel
//
// Each product arrives as two rows that add up to the product plus 2^15, so
// the eight rows add up to the channel sum plus 2^17, below 2^18. After the
// carry-propagate add, inverting bit 17 subtracts 2^17 modulo 2^18 and leaves
// the signed 18-bit sum.
module gce_channel_sum (
  input  logic [3:0][14:0] sum_rows,
  input  logic [3:0][15:5] carry_rows,
  output logic [17:0]      sum
);

  logic [17:0] row [8];

  for (genvar k = 0; k < 4; k++) begin : g_row
    assign row[2*k] = {3'b0, sum_rows[k]};
    assign row[2*k+1] = {2'b0, carry_rows[k], 5'b0};
  end

  // Level 1: eight rows to six
  logic [17:0] level1_sum [2];
  logic [17:1] level1_carry [2];

  gce_csa #(.WIDTH(18)) u_level1_a (
    .a    (row[0]),
    .b    (row[1]),
    .c    (row[2]),
    .sum  (level1_sum[0]),
    .carry(level1_carry[0])
  );

  gce_csa #(.WIDTH(18)) u_level1_b (
    .a    (row[3]),
    .b    (row[4]),
    .c    (row[5]),
    .sum  (level1_sum[1]),
    .carry(level1_carry[1])
  );

  // Level 2: six rows to four
  logic [17:0] level2_sum [2];
  logic [17:1] level2_carry [2];

  gce_csa #(.WIDTH(18)) u_level2_a (
    .a    (level1_sum[0]),
    .b    ({level1_carry[0], 1'b0}),
    .c    (level1_sum[1]),
    .sum  (level2_sum[0]),
    .carry(level2_carry[0])
  );

  gce_csa #(.WIDTH(18)) u_level2_b (
    .a    ({level1_carry[1], 1'b0}),
    .b    (row[6]),
    .c    (row[7]),
    .sum  (level2_sum[1]),
    .carry(level2_carry[1])
  );

  // Level 3: four rows to three
  logic [17:0] level3_sum;
  logic [17:1] level3_carry;

  gce_csa #(.WIDTH(18)) u_level3 (
    .a    (level2_sum[0]),
    .b    ({level2_carry[0], 1'b0}),
    .c    (level2_sum[1]),
    .sum  (level3_sum),
    .carry(level3_carry)
  );

  // Level 4: three rows to two
  logic [17:0] level4_sum;
  logic [17:1] level4_carry;

  gce_csa #(.WIDTH(18)) u_level4 (
    .a    (level3_sum),
    .b    ({level3_carry, 1'b0}),
    .c    ({level2_carry[1], 1'b0}),
    .sum  (level4_sum),
    .carry(level4_carry)
  );

  // Carry-propagate add and offset removal
  logic [17:0] total;

  assign total = level4_sum + {level4_carry, 1'b0};
  assign sum = {~total[17], total[16:0]};

endmodule
