// Result collector from the tile drain buffers to the result pins
// Each tap-26 token marks its slot's drain entries as they fill, and we empty
// them in order of slot, then lane, with four reads to all tiles (channels 0 to
// 3) once the output queue has room for the voxel. The twelve tiles' bytes
// come back over four cycles and are rotated into bank order with the output
// voxel's column on their way into the queue, which feeds the result pins.
module gce_collector
  import gce_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,

  input  logic                     layer_start,
  input  logic [19:0]              out_base,
  input  logic [20:0]              voxel_count,
  output logic                     layer_done,
  output logic [20:0]              writes_left,

  // Token at the crossbar output register
  input  logic                     tok3_valid,
  input  logic [LANES-1:0]         tok3_lane_valid,
  input  logic [4*LANES-1:0]       tok3_column,
  input  logic [2:0]               tok3_slot,
  input  logic                     tok3_last,

  output logic                     slot_drained,
  output logic [2:0]               slot_drained_slot,

  // Drain reads, the same to all tiles
  output logic                     drain_valid,
  output logic [LANE_BITS-1:0]     drain_lane,
  output logic [2:0]               drain_slot,
  output logic [1:0]               drain_channel,

  // Tile results, tile t in slice t
  input  logic [TILES-1:0]         result_valid,
  input  logic [8*TILES-1:0]       result_data,

  // Result pins
  output logic                     res_valid,
  input  logic                     res_ready,
  output logic [383:0]             res_data,
  output logic [19:0]              res_addr
);

  // The queue depth must be a power of two
  localparam int QUEUE_DEPTH = 2;
  localparam int QUEUE_BITS = (QUEUE_DEPTH > 2) ? 2 : 1;

  // Drain marks
  // A tap-26 token at the crossbar output register fills its drain entries at
  // edge 7. Its mark reaches the slot record three edges later, at edge 6, so
  // the first read leaves here at edge 7 and enters the tiles at edge 8. That
  // is one edge later than the tiles need, as margin on the drain write.
  logic                 mark_valid_q [2];
  logic [2:0]           mark_slot_q [2];
  logic [LANES-1:0]     mark_lanes_q [2];
  logic [4*LANES-1:0]   mark_column_q [2];
  logic [4*LANES-1:0]   output_column;

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [3:0] input_column;

    assign input_column = tok3_column[4*l +: 4];
    assign output_column[4*l +: 4] = (input_column == 4'd0) ? 4'd11 : input_column - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int k = 0; k < 2; k++) begin
        mark_valid_q[k] <= 1'b0;
        mark_slot_q[k] <= '0;
        mark_lanes_q[k] <= '0;
        mark_column_q[k] <= '0;
      end
    end else begin
      mark_valid_q[0] <= tok3_valid & tok3_last;
      mark_slot_q[0] <= tok3_slot;
      mark_lanes_q[0] <= tok3_lane_valid;
      mark_column_q[0] <= output_column;
      mark_valid_q[1] <= mark_valid_q[0];
      mark_slot_q[1] <= mark_slot_q[0];
      mark_lanes_q[1] <= mark_lanes_q[0];
      mark_column_q[1] <= mark_column_q[0];
    end
  end

  // Slot records
  logic [SLOTS-1:0]     record_full_q;
  logic [LANES-1:0]     record_lanes_q [SLOTS];
  logic [4*LANES-1:0]   record_column_q [SLOTS];

  // Drain pointer
  logic [2:0]           pointer_slot_q;
  logic [LANE_BITS-1:0] pointer_lane_q;
  logic [1:0]           channel_q;
  logic [19:0]          batch_base_q;

  logic [LANES-1:0]     current_lanes;
  logic [4*LANES-1:0]   current_columns;
  logic                 current_full;
  logic                 current_lane_valid;
  logic                 last_lane;
  logic                 queue_room;
  logic                 issue;
  logic                 allocate;
  logic                 lane_done;
  logic                 slot_done;

  assign current_full = record_full_q[pointer_slot_q];
  assign current_lanes = record_lanes_q[pointer_slot_q];
  assign current_columns = record_column_q[pointer_slot_q];
  assign current_lane_valid = current_lanes[pointer_lane_q];
  assign last_lane = pointer_lane_q == LANE_BITS'(LANES - 1);

  assign issue = current_full && current_lane_valid && (channel_q != 2'd0 || queue_room);
  assign allocate = issue && channel_q == 2'd0;
  assign lane_done = current_full && (!current_lane_valid || (issue && channel_q == 2'd3));
  assign slot_done = lane_done && last_lane;

  always_ff @(posedge clk) begin
    if (!core_rst_n || layer_start) begin
      record_full_q <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (mark_valid_q[1] && mark_slot_q[1] == 3'(s)) begin
          record_full_q[s] <= 1'b1;
        end else if (slot_done && pointer_slot_q == 3'(s)) begin
          record_full_q[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        record_lanes_q[s] <= '0;
        record_column_q[s] <= '0;
      end
    end else if (mark_valid_q[1]) begin
      record_lanes_q[mark_slot_q[1]] <= mark_lanes_q[1];
      record_column_q[mark_slot_q[1]] <= mark_column_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pointer_slot_q <= '0;
      pointer_lane_q <= '0;
      channel_q <= '0;
      batch_base_q <= '0;
    end else if (layer_start) begin
      pointer_slot_q <= '0;
      pointer_lane_q <= '0;
      channel_q <= '0;
      batch_base_q <= out_base;
    end else begin
      if (issue) begin
        channel_q <= channel_q + 2'd1;
      end
      if (lane_done) begin
        pointer_lane_q <= last_lane ? '0 : pointer_lane_q + LANE_BITS'(1);
      end
      if (slot_done) begin
        pointer_slot_q <= pointer_slot_q + 3'd1;
      end
      if (slot_done && pointer_slot_q == 3'd7) begin
        batch_base_q <= batch_base_q + 20'(8 * LANES);
      end
    end
  end

  // Drain reads and slot release
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drain_valid <= 1'b0;
      drain_lane <= '0;
      drain_slot <= '0;
      drain_channel <= '0;
      slot_drained <= 1'b0;
      slot_drained_slot <= '0;
    end else begin
      drain_valid <= issue;
      drain_lane <= pointer_lane_q;
      drain_slot <= pointer_slot_q;
      drain_channel <= channel_q;
      slot_drained <= slot_done;
      slot_drained_slot <= pointer_slot_q;
    end
  end

  // Tile results
  logic        result_strobe_q;
  logic [7:0]  result_byte_q [TILES];
  logic [1:0]  return_count_q;
  logic        fill_done;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      result_strobe_q <= 1'b0;
    end else begin
      result_strobe_q <= &result_valid;
    end
  end

  // Checks start after the first reset edge, so that the state from before
  // any reset is never judged. The flop feeds only the checks.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      result_byte_q[t] <= result_data[8*t +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n === 1'b1 && checks_armed) begin
      assert (result_valid == '0 || result_valid == '1);
    end
  end

  assign fill_done = result_strobe_q && return_count_q == 2'd3;

  always_ff @(posedge clk) begin
    if (!core_rst_n || layer_start) begin
      return_count_q <= '0;
    end else if (result_strobe_q) begin
      return_count_q <= return_count_q + 2'd1;
    end
  end

  // Output queue
  // An entry is taken when a voxel's first read goes out, which also stores
  // its address and column, and is filled one byte of every word per returned
  // read. Entries are read out to the pin registers in order.
  logic [QUEUE_BITS-1:0]  allocate_pointer_q;
  logic [QUEUE_BITS-1:0]  fill_pointer_q;
  logic [QUEUE_BITS-1:0]  read_pointer_q;
  logic [QUEUE_BITS:0]    held_q;
  logic [QUEUE_BITS:0]    filled_q;
  logic                   pin_load;
  logic                   pop;

  logic [19:0]            queue_addr [QUEUE_DEPTH];
  logic [3:0]             queue_column [QUEUE_DEPTH];
  logic [383:0]           queue_data [QUEUE_DEPTH];

  assign queue_room = held_q != (QUEUE_BITS+1)'(QUEUE_DEPTH);
  assign pin_load = !res_valid || res_ready;
  assign pop = pin_load && filled_q != '0;

  always_ff @(posedge clk) begin
    if (!core_rst_n || layer_start) begin
      allocate_pointer_q <= '0;
      fill_pointer_q <= '0;
      read_pointer_q <= '0;
      held_q <= '0;
      filled_q <= '0;
    end else begin
      if (allocate) begin
        allocate_pointer_q <= allocate_pointer_q + QUEUE_BITS'(1);
      end
      if (fill_done) begin
        fill_pointer_q <= fill_pointer_q + QUEUE_BITS'(1);
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + QUEUE_BITS'(1);
      end
      held_q <= held_q + (QUEUE_BITS+1)'(allocate) - (QUEUE_BITS+1)'(pop);
      filled_q <= filled_q + (QUEUE_BITS+1)'(fill_done) - (QUEUE_BITS+1)'(pop);
    end
  end

  // Rotation into bank order
  // Tile t holds group t, which goes to bank (t + x) mod 12 for the output
  // column x. We rotate the twelve bytes by x in four steps of 1, 2, 4 and 8.
  logic [3:0] fill_column;
  logic [7:0] rotate_step [5][TILES];

  assign fill_column = queue_column[fill_pointer_q];

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      rotate_step[0][t] = result_byte_q[t];
    end
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < TILES; w++) begin
        rotate_step[k+1][w] = fill_column[k] ? rotate_step[k][(w + TILES - ((1 << k) % TILES)) % TILES] : rotate_step[k][w];
      end
    end
  end

  // Queue entries
  logic [19:0] voxel_addr;

  assign voxel_addr = batch_base_q + 20'({pointer_lane_q, pointer_slot_q});

  // Each entry's address and each of its four byte columns are clocked
  // through their own gate, opened only for the cycle that writes them.
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : entry
    logic         allocate_clk;
    logic [3:0]   fill_clk;
    logic [19:0]  addr_q;
    logic [3:0]   column_q;
    logic [383:0] data;

    clock_gate u_allocate_gate (
      .clk        (clk),
      .enable     (allocate && allocate_pointer_q == QUEUE_BITS'(e)),
      .test_enable(scan_en),
      .gated_clk  (allocate_clk)
    );

    always_ff @(posedge allocate_clk) begin
      addr_q <= voxel_addr;
      column_q <= current_columns[4*pointer_lane_q +: 4];
    end

    for (genvar j = 0; j < 4; j++) begin : fill
      clock_gate u_gate (
        .clk        (clk),
        .enable     (result_strobe_q && fill_pointer_q == QUEUE_BITS'(e) && return_count_q == 2'(j)),
        .test_enable(scan_en),
        .gated_clk  (fill_clk[j])
      );
    end

    for (genvar w = 0; w < TILES; w++) begin : word
      for (genvar j = 0; j < 4; j++) begin : octet
        logic [7:0] byte_q;

        always_ff @(posedge fill_clk[j]) begin
          byte_q <= rotate_step[4][w];
        end

        assign data[32*w+8*j +: 8] = byte_q;
      end
    end

    assign queue_addr[e] = addr_q;
    assign queue_column[e] = column_q;
    assign queue_data[e] = data;
  end

  // Result pin registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      res_valid <= 1'b0;
    end else if (pin_load) begin
      res_valid <= filled_q != '0;
    end
  end

  // The pin data registers are clocked only for a new result, so that res_data
  // and res_addr hold the last result written while res_valid is low
  logic pin_clk;

  clock_gate u_pin_gate (
    .clk        (clk),
    .enable     (pop),
    .test_enable(scan_en),
    .gated_clk  (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    res_data <= queue_data[read_pointer_q];
    res_addr <= queue_addr[read_pointer_q];
  end

  // Layer end
  // The count of result writes still to come is also the REMAINING
  // register's value: loaded when the layer starts, one less at every
  // transfer on res_, 0 after the reset and once the layer has finished.
  logic [20:0] writes_left_q;
  logic        written;

  assign written = res_valid && res_ready;
  assign writes_left = writes_left_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      writes_left_q <= '0;
      layer_done <= 1'b0;
    end else if (layer_start) begin
      writes_left_q <= voxel_count;
      layer_done <= 1'b0;
    end else begin
      if (written) begin
        writes_left_q <= writes_left_q - 21'd1;
      end
      layer_done <= written && writes_left_q == 21'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n === 1'b1 && checks_armed && written) begin
      assert (writes_left_q != 21'd0);
    end
  end

endmodule
