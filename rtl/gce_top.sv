// Grouped 3-D convolution engine, top level
module gce_top
  import gce_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       cfg_clk,
  input  logic                       cfg_rst_n,

  // Activation read request
  output logic                       act_req_valid,
  input  logic                       act_req_ready,
  output logic [20*LANES-1:0]        act_req_addr,
  output logic [LANES-1:0]           act_req_lane,

  // Activation return
  input  logic                       act_ret_valid,
  input  logic [384*LANES-1:0]       act_ret_data,

  // Weight stream
  input  logic                       wgt_valid,
  output logic                       wgt_ready,
  input  logic [255:0]               wgt_data,

  // Result write
  output logic                       res_valid,
  input  logic                       res_ready,
  output logic [383:0]               res_data,
  output logic [19:0]                res_addr,

  // Register port
  input  logic                       reg_req,
  output logic                       reg_ack,
  input  logic                       reg_write,
  input  logic [15:0]                reg_addr,
  // No register uses write data above bit 19
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                reg_rdata,

  // Scan
  input  logic                       scan_en,
  // The top's own chains are stitched in the layout, so their inputs have no
  // load in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [GCE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [GCE_SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic core_rst_n;
  logic cfg_core_rst_n;

  reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .rst_n_out(cfg_core_rst_n)
  );

  // Register port
  logic        xfer_req;
  logic        xfer_write;
  logic [15:0] xfer_addr;
  logic [19:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [19:0] access_wdata;
  logic [31:0] access_rdata;

  gce_reg_port_cfg u_reg_port_cfg (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_core_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata[19:0]),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .xfer_req  (xfer_req),
    .xfer_write(xfer_write),
    .xfer_addr (xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_ack  (xfer_ack),
    .xfer_rdata(xfer_rdata)
  );

  gce_reg_port_core u_reg_port_core (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .xfer_req    (xfer_req),
    .xfer_write  (xfer_write),
    .xfer_addr   (xfer_addr),
    .xfer_wdata  (xfer_wdata),
    .xfer_ack    (xfer_ack),
    .xfer_rdata  (xfer_rdata),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  // Control registers
  logic                  layer_start;
  logic                  layer_running;
  logic                  layer_done;
  logic [20:0]           writes_left;
  logic                  relu_en;
  logic [9:0]            width;
  logic [9:0]            height;
  logic [9:0]            depth;
  logic [19:0]           in_base;
  logic [19:0]           out_base;
  logic [19:0]           plane_size;
  logic [20:0]           voxel_count;
  logic [17:0]           batch_count;
  logic [6*CHANNELS-1:0] shuffle_table;
  logic [TILES-1:0]      param_valid;
  logic [1:0]            param_channel;
  logic [1:0]            param_field;
  logic [19:0]           param_data;

  gce_ctrl_regs u_ctrl_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .layer_done   (layer_done),
    .writes_left  (writes_left),
    .layer_start  (layer_start),
    .layer_running(layer_running),
    .relu_en      (relu_en),
    .width        (width),
    .height       (height),
    .depth        (depth),
    .in_base      (in_base),
    .out_base     (out_base),
    .plane_size   (plane_size),
    .voxel_count  (voxel_count),
    .batch_count  (batch_count),
    .shuffle_table(shuffle_table),
    .param_valid  (param_valid),
    .param_channel(param_channel),
    .param_field  (param_field),
    .param_data   (param_data)
  );

  // Sequencer and address generator
  logic [1:0] table_full;
  logic       load_select;
  logic       load_candidate;
  logic [1:0] tap_x;
  logic [1:0] tap_y;
  logic [1:0] tap_z;
  logic [2:0] slot;
  logic       table_select;
  logic       tap_end;
  logic       batch_end;
  logic       credit;
  logic       issue;
  logic [2:0] issue_slot;
  logic       issue_first;
  logic       issue_last;
  logic       issue_bank;
  logic       tap_ready;
  logic       tap_claim;
  logic       slot_drained;
  logic [2:0] slot_drained_slot;

  logic [20*LANES-1:0] candidate_address;
  logic [LANES-1:0]    candidate_read;
  logic [LANES-1:0]    candidate_valid;
  logic [4*LANES-1:0]  candidate_column;

  gce_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .layer_start      (layer_start),
    .batch_count      (batch_count),
    .table_full       (table_full),
    .load_select      (load_select),
    .load_candidate   (load_candidate),
    .tap_x            (tap_x),
    .tap_y            (tap_y),
    .tap_z            (tap_z),
    .slot             (slot),
    .table_select     (table_select),
    .tap_end          (tap_end),
    .batch_end        (batch_end),
    .credit           (credit),
    .issue            (issue),
    .issue_slot       (issue_slot),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .issue_bank       (issue_bank),
    .tap_ready        (tap_ready),
    .tap_claim        (tap_claim),
    .slot_drained     (slot_drained),
    .slot_drained_slot(slot_drained_slot)
  );

  gce_addr_gen u_addr_gen (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .layer_start      (layer_start),
    .width            (width),
    .height           (height),
    .depth            (depth),
    .in_base          (in_base),
    .plane_size       (plane_size),
    .voxel_count      (voxel_count),
    .table_full       (table_full),
    .load_select      (load_select),
    .load_candidate   (load_candidate),
    .tap_x            (tap_x),
    .tap_y            (tap_y),
    .tap_z            (tap_z),
    .slot             (slot),
    .table_select     (table_select),
    .tap_end          (tap_end),
    .batch_end        (batch_end),
    .candidate_address(candidate_address),
    .candidate_read   (candidate_read),
    .candidate_valid  (candidate_valid),
    .candidate_column (candidate_column)
  );

  // Request queue and tag pipeline
  logic                tok_valid;
  logic [LANES-1:0]    tok_lane_valid;
  logic [LANES-1:0]    tok_lane_zero;
  logic [4*LANES-1:0]  tok_column;
  logic [2:0]          tok_slot;
  logic                tok_first;
  logic                tok_last;
  logic                tok_bank;

  gce_req_queue u_req_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .push          (issue),
    .push_address  (candidate_address),
    .push_read     (candidate_read),
    .push_valid    (candidate_valid),
    .push_column   (candidate_column),
    .push_slot     (issue_slot),
    .push_first    (issue_first),
    .push_last     (issue_last),
    .push_bank     (issue_bank),
    .credit        (credit),
    .act_req_valid (act_req_valid),
    .act_req_ready (act_req_ready),
    .act_req_addr  (act_req_addr),
    .act_req_lane  (act_req_lane),
    .tok_valid     (tok_valid),
    .tok_lane_valid(tok_lane_valid),
    .tok_lane_zero (tok_lane_zero),
    .tok_column    (tok_column),
    .tok_slot      (tok_slot),
    .tok_first     (tok_first),
    .tok_last      (tok_last),
    .tok_bank      (tok_bank)
  );

  // Shuffle crossbar
  logic [TILES*LANES-1:0]    op_valid;
  logic [TILES*3-1:0]        op_slot;
  logic [TILES-1:0]          op_first;
  logic [TILES-1:0]          op_last;
  logic [TILES-1:0]          op_bank;
  logic [TILES*32*LANES-1:0] op_data;
  logic                      tok3_valid;
  logic [LANES-1:0]          tok3_lane_valid;
  logic [4*LANES-1:0]        tok3_column;
  logic [2:0]                tok3_slot;
  logic                      tok3_last;
  logic                      tok3_bank;

  gce_xbar u_xbar (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .shuffle_table  (shuffle_table),
    .act_ret_valid  (act_ret_valid),
    .act_ret_data   (act_ret_data),
    .tok_valid      (tok_valid),
    .tok_lane_valid (tok_lane_valid),
    .tok_lane_zero  (tok_lane_zero),
    .tok_column     (tok_column),
    .tok_slot       (tok_slot),
    .tok_first      (tok_first),
    .tok_last       (tok_last),
    .tok_bank       (tok_bank),
    .op_valid       (op_valid),
    .op_slot        (op_slot),
    .op_first       (op_first),
    .op_last        (op_last),
    .op_bank        (op_bank),
    .op_data        (op_data),
    .tok3_valid     (tok3_valid),
    .tok3_lane_valid(tok3_lane_valid),
    .tok3_column    (tok3_column),
    .tok3_slot      (tok3_slot),
    .tok3_last      (tok3_last),
    .tok3_bank      (tok3_bank)
  );

  // Weight prefetch
  logic [TILES-1:0]     wgt_load;
  logic [TILES-1:0]     wgt_load_bank;
  logic [128*TILES-1:0] wgt_load_data;

  gce_weight_prefetch u_weight_prefetch (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .layer_start  (layer_start),
    .layer_running(layer_running),
    .batch_count  (batch_count),
    .wgt_valid    (wgt_valid),
    .wgt_ready    (wgt_ready),
    .wgt_data     (wgt_data),
    .tap_claim    (tap_claim),
    .tap_ready    (tap_ready),
    .tok3_valid   (tok3_valid),
    .tok3_slot    (tok3_slot),
    .tok3_bank    (tok3_bank),
    .wgt_load     (wgt_load),
    .wgt_load_bank(wgt_load_bank),
    .wgt_load_data(wgt_load_data)
  );

  // Result collector
  logic                 drain_valid;
  logic [LANE_BITS-1:0] drain_lane;
  logic [2:0]           drain_slot;
  logic [1:0]           drain_channel;
  logic [TILES-1:0]     result_valid;
  logic [8*TILES-1:0]   result_data;

  gce_collector u_collector (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .layer_start      (layer_start),
    .out_base         (out_base),
    .voxel_count      (voxel_count),
    .layer_done       (layer_done),
    .writes_left      (writes_left),
    .tok3_valid       (tok3_valid),
    .tok3_lane_valid  (tok3_lane_valid),
    .tok3_column      (tok3_column),
    .tok3_slot        (tok3_slot),
    .tok3_last        (tok3_last),
    .slot_drained     (slot_drained),
    .slot_drained_slot(slot_drained_slot),
    .drain_valid      (drain_valid),
    .drain_lane       (drain_lane),
    .drain_slot       (drain_slot),
    .drain_channel    (drain_channel),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .res_addr         (res_addr)
  );

  // Tiles
  for (genvar t = 0; t < TILES; t++) begin : tile
    gce_tile u_tile (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .op_valid     (op_valid[LANES*t +: LANES]),
      .op_slot      (op_slot[3*t +: 3]),
      .op_first     (op_first[t]),
      .op_last      (op_last[t]),
      .op_bank      (op_bank[t]),
      .op_data      (op_data[32*LANES*t +: 32*LANES]),
      .wgt_load     (wgt_load[t]),
      .wgt_load_bank(wgt_load_bank[t]),
      .wgt_load_data(wgt_load_data[128*t +: 128]),
      .relu_en      (relu_en),
      .param_valid  (param_valid[t]),
      .param_channel(param_channel),
      .param_field  (param_field),
      .param_data   (param_data),
      .drain_valid  (drain_valid),
      .drain_lane   (drain_lane),
      .drain_slot   (drain_slot),
      .drain_channel(drain_channel),
      .res_valid    (result_valid[t]),
      .res_data     (result_data[8*t +: 8]),
      .scan_en      (scan_en),
      .scan_in      (scan_in[TOP_CHAINS + TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS]),
      .scan_out     (scan_out[TOP_CHAINS + TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS])
    );
  end

  // The top's own chains are stitched in the layout
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
