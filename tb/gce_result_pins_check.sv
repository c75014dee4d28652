// Result pins between writes, checked at the ports of gce_top
module gce_result_pins_check (
  input logic         clk,
  input logic         rst_n,
  input logic         res_valid,
  input logic         res_ready,
  input logic [383:0] res_data,
  input logic [19:0]  res_addr
);

  // The core domain leaves reset at the third rising edge after rst_n rises,
  // so a transfer counts as a write only after that edge. Counting from the
  // rise also covers a pulse shorter than the minimum, which the core can
  // still take as a reset after rst_n has risen.
  localparam int RELEASE_EDGES = 3;

  logic         reset_seen = 1'b0;
  int           release_edges = 0;
  logic         written = 1'b0;
  logic [383:0] written_data;
  logic [19:0]  written_addr;
  longint       judged = 0;
  longint       failures = 0;

  // Reset and release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      release_edges <= 0;
      written <= 1'b0;
    end else begin
      if (reset_seen && release_edges < RELEASE_EDGES) begin
        release_edges <= release_edges + 1;
      end
      if (release_edges == RELEASE_EDGES && res_valid === 1'b1 && res_ready === 1'b1) begin
        written <= 1'b1;
      end
    end
  end

  // Last write
  always_ff @(posedge clk) begin
    if (rst_n && release_edges == RELEASE_EDGES && res_valid === 1'b1 && res_ready === 1'b1) begin
      written_data <= res_data;
      written_addr <= res_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && written && res_valid === 1'b0) begin
      judged <= judged + 1;
    end
  end

  // Hold while res_valid is low
  result_data_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    written && res_valid === 1'b0 |-> res_data === written_data
  ) else begin
    failures++;
    $error("RESULT PINS: res_data %h with res_valid low, last write %h", res_data, written_data);
  end

  result_addr_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    written && res_valid === 1'b0 |-> res_addr === written_addr
  ) else begin
    failures++;
    $error("RESULT PINS: res_addr %h with res_valid low, last write %h", res_addr, written_addr);
  end

  final begin
    $display("RESULT PINS CHECK: %0d cycles with res_valid low judged, %0d failures", judged, failures);
  end

endmodule

bind gce_top gce_result_pins_check u_result_pins_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .res_valid(res_valid),
  .res_ready(res_ready),
  .res_data (res_data),
  .res_addr (res_addr)
);
