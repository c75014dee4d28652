// Bias, scale and shift of the tile's four output channels
//
// They change only at a parameter write, so the write data register and every
// field of every channel are clocked through gates opened for that write.
module gce_channel_params
  import gce_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             param_valid,
  input  logic [1:0]       param_channel,
  input  logic [1:0]       param_field,
  input  logic [19:0]      param_data,
  output logic [3:0][19:0] bias,
  output logic [3:0][15:0] scale,
  output logic [3:0][4:0]  shift
);

  // Pin registers
  logic write_valid_q;
  logic [1:0] write_channel_q;
  logic [1:0] write_field_q;
  logic [19:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      write_channel_q <= '0;
      write_field_q <= '0;
    end else begin
      write_valid_q <= param_valid;
      write_channel_q <= param_channel;
      write_field_q <= param_field;
    end
  end

  logic write_clk;

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (param_valid),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= param_data;
  end

  // Parameter registers
  for (genvar j = 0; j < 4; j++) begin : g_channel
    logic channel_write;
    logic bias_clk;
    logic scale_clk;
    logic shift_clk;
    logic [19:0] bias_q;
    logic [15:0] scale_q;
    logic [4:0] shift_q;

    assign channel_write = write_valid_q & (write_channel_q == 2'(j));

    clock_gate u_bias_gate (
      .clk        (clk),
      .enable     (channel_write && write_field_q == FIELD_BIAS),
      .test_enable(scan_en),
      .gated_clk  (bias_clk)
    );

    clock_gate u_scale_gate (
      .clk        (clk),
      .enable     (channel_write && write_field_q == FIELD_SCALE),
      .test_enable(scan_en),
      .gated_clk  (scale_clk)
    );

    clock_gate u_shift_gate (
      .clk        (clk),
      .enable     (channel_write && write_field_q == FIELD_SHIFT),
      .test_enable(scan_en),
      .gated_clk  (shift_clk)
    );

    always_ff @(posedge bias_clk) begin
      bias_q <= write_data_q;
    end

    always_ff @(posedge scale_clk) begin
      scale_q <= write_data_q[15:0];
    end

    always_ff @(posedge shift_clk) begin
      shift_q <= write_data_q[4:0];
    end

    assign bias[j] = bias_q;
    assign scale[j] = scale_q;
    assign shift[j] = shift_q;
  end

endmodule
