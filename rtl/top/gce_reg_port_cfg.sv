// Register port, configuration clock side.
//
// The processor's four-phase request is turned into a level request to the
// core side, whose acknowledge comes back through a two-flop synchronizer.
// The address and data pin registers stop loading while that request is up,
// so they stay steady for the core side to take. After a reset of this
// domain a request that is already high is acknowledged without effect, and
// only a request that rises after a low has been sampled is performed.
module gce_reg_port_cfg (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // Register port pins
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [19:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Crossing to the core side
  output logic        xfer_req,
  output logic        xfer_write,
  output logic [15:0] xfer_addr,
  output logic [19:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata
);

  typedef enum logic [2:0] {
    RELEASED,
    STALE,
    IDLE,
    REQUEST,
    DONE
  } state_t;

  state_t state_q;
  logic   req_pin_q;
  logic   ack_sync;

  sync_2ff u_ack_sync (
    .clk(cfg_clk),
    .d  (xfer_ack),
    .q  (ack_sync)
  );

  // Request pin register
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      req_pin_q <= 1'b1;
    end else begin
      req_pin_q <= reg_req;
    end
  end

  // Address and data pin registers, held while the core side may read them
  always_ff @(posedge cfg_clk) begin
    if (state_q != REQUEST) begin
      xfer_write <= reg_write;
      xfer_addr <= reg_addr;
      xfer_wdata <= reg_wdata;
    end
  end

  // Handshake
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state_q <= RELEASED;
      xfer_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state_q)
        // The first edge out of reset only samples the pins, so the pin
        // register's reset value is never taken for a request.
        RELEASED: begin
          state_q <= STALE;
        end
        STALE: begin
          if (req_pin_q) begin
            reg_ack <= 1'b1;
          end else begin
            reg_ack <= 1'b0;
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (req_pin_q && !ack_sync) begin
            xfer_req <= 1'b1;
            state_q <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            xfer_req <= 1'b0;
            reg_ack <= 1'b1;
            state_q <= DONE;
          end
        end
        DONE: begin
          if (!req_pin_q) begin
            reg_ack <= 1'b0;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= STALE;
        end
      endcase
    end
  end

  // Read data, taken while the core side holds it steady
  always_ff @(posedge cfg_clk) begin
    if (state_q == REQUEST && ack_sync) begin
      reg_rdata <= xfer_rdata;
    end
  end

  // Checks start after the first reset edge, so that the state from before
  // any reset is never judged. The flop feeds only the checks.
  logic checks_armed = 1'b0;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Checks
  ack_held_for_request: assert property (
    @(posedge cfg_clk) disable iff (cfg_rst_n !== 1'b1 || !checks_armed)
    (reg_ack && req_pin_q) |=> reg_ack
  );

  request_held_for_ack: assert property (
    @(posedge cfg_clk) disable iff (cfg_rst_n !== 1'b1 || !checks_armed)
    (xfer_req && !ack_sync) |=> xfer_req
  );

endmodule
