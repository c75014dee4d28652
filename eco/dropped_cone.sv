// DROPPED over the routed top's own signals, for the spare-cell ECO
//
// The register flops of the top have only an inverted output, so register
// inputs come in inverted. The address decodes are not built again: the
// cone reads nets of the routed top that already compute them, found by
// their function over the access registers (eco/dropped_taps.txt):
// settings_write (a write while not busy), status_n (the address is not
// STATUS), and for CTRL high_zero (address bits 15:8 zero), low_is_4
// (bits 3:0 are 4'h4) and middle_nonzero (bits 7:4 not all zero).
//
// The STATUS term joins the read data bit below the hold multiplexer of
// xfer_rdata[2], at an early input of the tree that feeds it (see the
// binding), so it needs no access_valid. Where that tree ends in an AND of
// inverted terms, LEG_AND gives the complement form of the same leg.
module dropped_cone (
  input  logic valid_n,
  input  logic write_n,
  input  logic busy_n,
  input  logic wdata0_n,
  input  logic reset_n_n,
  input  logic dropped_n,
  input  logic settings_write,
  input  logic status_n,
  input  logic high_zero,
  input  logic low_is_4,
  input  logic middle_nonzero,
  input  logic rdata2_old,
  output logic dropped_d,
  output logic rdata2_d
);

  logic start;
  logic write_busy;
  logic dropped;
  logic status;

  assign dropped = !dropped_n;
  assign status = !status_n;
  assign start = settings_write && high_zero && low_is_4 && !middle_nonzero && !wdata0_n;
  assign write_busy = !valid_n && !write_n && !busy_n;

  assign dropped_d = !reset_n_n && !start && (dropped || write_busy);
`ifdef LEG_AND
  assign rdata2_d = rdata2_old && !(status && dropped);
`else
  assign rdata2_d = rdata2_old || (status && dropped);
`endif

endmodule
