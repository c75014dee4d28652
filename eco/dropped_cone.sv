// DROPPED over the routed top's own signals, for the spare-cell ECO
//
// The register flops of the top have only an inverted output, so every
// register input comes in inverted. The STATUS term joins the read data bit
// below the hold multiplexer of xfer_rdata[2], at an early input of the
// tree that feeds it (see the binding), so it needs no access_valid. Where
// that tree ends in an AND of inverted terms, LEG_AND gives the complement
// form of the same leg.
module dropped_cone (
  input  logic        valid_n,
  input  logic        write_n,
  input  logic        busy_n,
  input  logic        wdata0_n,
  input  logic        reset_n_n,
  input  logic        dropped_n,
  input  logic [15:0] addr_n,
  input  logic        rdata2_old,
  output logic        dropped_d,
  output logic        rdata2_d
);

  logic        valid;
  logic        write;
  logic        busy;
  logic [15:0] addr;
  logic        start;
  logic        dropped;

  assign valid = !valid_n;
  assign write = valid && !write_n;
  assign busy = !busy_n;
  assign addr = ~addr_n;
  assign dropped = !dropped_n;
  assign start = write && addr == 16'h0004 && !wdata0_n && !busy;

  assign dropped_d = !reset_n_n && !start && (dropped || (write && busy));
`ifdef LEG_AND
  assign rdata2_d = rdata2_old && !(addr == 16'h0008 && dropped);
`else
  assign rdata2_d = rdata2_old || (addr == 16'h0008 && dropped);
`endif

endmodule
