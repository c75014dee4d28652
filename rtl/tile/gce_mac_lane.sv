// One voxel lane of the tile's MAC array
//
// Slice j holds operand byte j and everything of output channel j: its four
// products, each reduced to two rows, its 18-bit sum, its eight accumulator
// slots and its eight drain entries. The accumulate stage loads the bias plus
// the sum on the first tap, adds the sum on the others, and on the last tap
// writes the total into the drain entry instead of the slot. Every slot and
// drain entry is clocked through its own gate, opened only for its write.
// Each lane keeps its own copy of the sum-stage token, with the slot one-hot,
// so the slot read and the gate enables start straight from flops. The
// operand, product and sum registers of each slice are clocked through gates
// that open only for a valid token of the lane at their stage.
module gce_mac_lane (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [31:0]           op_data,
  input  logic                  operand_load,
  input  logic [127:0]          weight,
  input  logic                  operand_valid,
  input  logic                  product_valid,
  input  logic [2:0]            product_slot,
  input  logic                  product_first,
  input  logic                  product_last,
  input  logic [3:0][19:0]      bias,
  output logic [3:0][7:0][23:0] drain
);

  // Token at the sum stage, with the slot decoded for the gates and the read
  logic [7:0] slot_select;
  logic [7:0] sum_slot_q;
  logic [7:0] sum_read_q;
  logic sum_first_q;
  logic sum_last_q;

  assign slot_select = product_valid ? (8'b1 << product_slot) : 8'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_slot_q <= '0;
      sum_read_q <= '0;
      sum_first_q <= 1'b0;
      sum_last_q <= 1'b0;
    end else begin
      sum_slot_q <= slot_select;
      sum_read_q <= product_first ? 8'b0 : slot_select;
      sum_first_q <= product_valid & product_first;
      sum_last_q <= product_valid & product_last;
    end
  end

  // Slot and drain clock gates
  logic [7:0] accumulator_clk;
  logic [7:0] drain_clk;

  for (genvar s = 0; s < 8; s++) begin : g_gate
    clock_gate u_accumulator_gate (
      .clk        (clk),
      .enable     (sum_slot_q[s] & ~sum_last_q),
      .test_enable(scan_en),
      .gated_clk  (accumulator_clk[s])
    );

    clock_gate u_drain_gate (
      .clk        (clk),
      .enable     (sum_slot_q[s] & sum_last_q),
      .test_enable(scan_en),
      .gated_clk  (drain_clk[s])
    );
  end

  // Stage clock gates
  logic operand_clk;
  logic sum_clk;

  clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (operand_load),
    .test_enable(scan_en),
    .gated_clk  (operand_clk)
  );

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  // Slices
  logic [3:0][7:0] operand;

  for (genvar j = 0; j < 4; j++) begin : g_channel

    // Operand stage
    logic [7:0] operand_q;

    always_ff @(posedge operand_clk) begin
      operand_q <= op_data[8*j +: 8];
    end

    assign operand[j] = operand_q;

    // Product stage
    logic [3:0][14:0] product_sum;
    logic [3:0][15:5] product_carry;
    logic             product_clk;

    clock_gate u_product_gate (
      .clk        (clk),
      .enable     (operand_valid),
      .test_enable(scan_en),
      .gated_clk  (product_clk)
    );

    for (genvar i = 0; i < 4; i++) begin : g_product
      logic [14:0] product_sum_d;
      logic [15:5] product_carry_d;
      logic [14:0] product_sum_q;
      logic [15:5] product_carry_q;

      gce_product_rows u_rows (
        .activation(operand[i]),
        .weight    (weight[32*j + 8*i +: 8]),
        .sum_row   (product_sum_d),
        .carry_row (product_carry_d)
      );

      always_ff @(posedge product_clk) begin
        product_sum_q <= product_sum_d;
        product_carry_q <= product_carry_d;
      end

      assign product_sum[i] = product_sum_q;
      assign product_carry[i] = product_carry_q;
    end

    // Sum stage
    logic [17:0] sum_d;
    logic [17:0] sum_q;

    gce_channel_sum u_sum (
      .sum_rows  (product_sum),
      .carry_rows(product_carry),
      .sum       (sum_d)
    );

    always_ff @(posedge sum_clk) begin
      sum_q <= sum_d;
    end

    // Accumulate stage
    logic [23:0] accumulator [8];
    logic [23:0] addend;
    logic [23:0] total;

    // The bias is one more input of the one-hot slot read
    always_comb begin
      addend = {{4{bias[j][19]}}, bias[j]} & {24{sum_first_q}};
      for (int s = 0; s < 8; s++) begin
        addend = addend | (accumulator[s] & {24{sum_read_q[s]}});
      end
    end

    assign total = addend + {{6{sum_q[17]}}, sum_q};

    for (genvar s = 0; s < 8; s++) begin : g_slot
      logic [23:0] accumulator_q;
      logic [23:0] drain_q;

      always_ff @(posedge accumulator_clk[s]) begin
        accumulator_q <= total;
      end

      always_ff @(posedge drain_clk[s]) begin
        drain_q <= total;
      end

      assign accumulator[s] = accumulator_q;
      assign drain[j][s] = drain_q;
    end
  end

endmodule
