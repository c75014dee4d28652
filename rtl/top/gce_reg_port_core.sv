// Register port, core clock side.
//
// The level request from the configuration side is synchronized. The access
// is taken into core registers in the first cycle that the request is seen
// high with the acknowledge low, performed in the next, and acknowledged with
// its read data. A request that has not been seen low since this domain's
// reset belongs to an access cut short by the reset, so it is acknowledged
// without effect. The acknowledge falls only after the request has fallen.
module gce_reg_port_core (
  input  logic        clk,
  input  logic        rst_n,

  // Crossing from the configuration side
  input  logic        xfer_req,
  input  logic        xfer_write,
  input  logic [15:0] xfer_addr,
  input  logic [19:0] xfer_wdata,
  output logic        xfer_ack,
  output logic [31:0] xfer_rdata,

  // Access to the control registers
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [19:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic req_sync;
  logic seen_low_q;
  logic take;

  sync_2ff u_req_sync (
    .clk(clk),
    .d  (xfer_req),
    .q  (req_sync)
  );

  assign take = req_sync && seen_low_q && !xfer_ack && !access_valid;

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_low_q <= 1'b0;
      access_valid <= 1'b0;
      xfer_ack <= 1'b0;
    end else begin
      access_valid <= take;
      if (!req_sync) begin
        seen_low_q <= 1'b1;
        xfer_ack <= 1'b0;
      end else if (access_valid || !seen_low_q) begin
        xfer_ack <= 1'b1;
      end
    end
  end

  // Access, taken from the steady hold registers
  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= xfer_write;
      access_addr <= xfer_addr;
      access_wdata <= xfer_wdata;
    end
  end

  // Read data, steady while the acknowledge is high
  always_ff @(posedge clk) begin
    if (access_valid) begin
      xfer_rdata <= access_rdata;
    end
  end

  // Checks start after the first reset edge, so that the state from before
  // any reset is never judged. The flop feeds only the checks.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Checks
  ack_held_for_request: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (xfer_ack && req_sync) |=> xfer_ack
  );

  one_access_per_request: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    access_valid |-> !xfer_ack
  );

endmodule
