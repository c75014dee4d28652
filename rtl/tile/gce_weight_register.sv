// Double-buffered weight register of the tile
module gce_weight_register (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic         load_bank,
  input  logic [127:0] load_data,
  input  logic         read_bank,
  output logic [127:0] weight
);

  logic [1:0][127:0] bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_clk;
    logic [127:0] weight_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (load & (load_bank == 1'(b))),
      .test_enable(scan_en),
      .gated_clk  (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      weight_q <= load_data;
    end

    assign bank[b] = weight_q;
  end

  assign weight = bank[read_bank];

endmodule
