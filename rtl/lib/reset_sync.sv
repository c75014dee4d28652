// Reset synchronizer for assertion and release, kept out of the scan chains
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic meta_q;

  always_ff @(posedge clk) begin
    meta_q <= rst_n_in;
    rst_n_out <= meta_q;
  end

endmodule
