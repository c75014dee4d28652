// Weight prefetch FIFO and distribution to the tile weight banks
// Beats from the weight pins go straight into a 12-beat FIFO, and every six
// beats give the sequencer one tap credit. The head of the FIFO is moved into
// the distribution register one beat a cycle, beat k of a tap loading tiles 2k
// and 2k + 1, with the banks taken in turn from bank 0 at the start of a layer.
// A bank is reloaded only after the slot-7 token of the tap that it holds has
// passed the crossbar output register.
module gce_weight_prefetch
  import gce_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  input  logic                   layer_start,
  input  logic                   layer_running,
  input  logic [17:0]            batch_count,

  // Weight pins
  input  logic                   wgt_valid,
  output logic                   wgt_ready,
  input  logic [255:0]           wgt_data,

  // Tap credit
  input  logic                   tap_claim,
  output logic                   tap_ready,

  // Token at the crossbar output register
  input  logic                   tok3_valid,
  input  logic [2:0]             tok3_slot,
  input  logic                   tok3_bank,

  // Tile weight banks, tile t in slice t
  output logic [TILES-1:0]       wgt_load,
  output logic [TILES-1:0]       wgt_load_bank,
  output logic [128*TILES-1:0]   wgt_load_data
);

  localparam int DEPTH = 2 * BEATS_PER_TAP;
  localparam int BEATS_PER_BATCH = TAPS * BEATS_PER_TAP;

  logic             accept;
  logic             pop;
  logic [DEPTH-1:0] write_pointer_q;
  logic [DEPTH-1:0] read_pointer_q;
  logic [3:0]       count_q;

  assign accept = wgt_valid & wgt_ready;

  // FIFO storage
  // An entry is clocked through its own gate only for the beat that it takes,
  // so that wgt_valid reaches the pointers, the counters and twelve gate
  // enables, never the 256-bit entries. Both pointers are one-hot.
  logic [255:0] entry_data [DEPTH];
  logic [255:0] head;

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | (entry_data[e] & {256{read_pointer_q[e]}});
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic         entry_clk;
    logic [255:0] data_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (accept & write_pointer_q[e]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= wgt_data;
    end

    assign entry_data[e] = data_q;
  end

  // Pointers and occupancy
  logic [3:0] count_after_pop;

  assign count_after_pop = count_q - {3'b000, pop};

  always_ff @(posedge clk) begin
    if (!core_rst_n || layer_start) begin
      write_pointer_q <= DEPTH'(1);
      read_pointer_q <= DEPTH'(1);
      count_q <= '0;
    end else begin
      if (accept) begin
        write_pointer_q <= {write_pointer_q[DEPTH-2:0], write_pointer_q[DEPTH-1]};
      end
      if (pop) begin
        read_pointer_q <= {read_pointer_q[DEPTH-2:0], read_pointer_q[DEPTH-1]};
      end
      count_q <= count_after_pop + {3'b000, accept};
    end
  end

  // Beats left in the layer
  // The layer takes 162 beats for each batch. Two flags say whether any beat
  // and whether exactly one beat is left, so that the ready register needs no
  // wide compare behind the pin.
  logic [17:0] batches_left_q;
  logic [7:0]  beat_in_batch_q;
  logic        stream_open_q;
  logic        stream_last_q;
  logic        batch_end;

  assign batch_end = beat_in_batch_q == 8'(BEATS_PER_BATCH - 1);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      batches_left_q <= '0;
      beat_in_batch_q <= '0;
      stream_open_q <= 1'b0;
      stream_last_q <= 1'b0;
    end else if (layer_start) begin
      batches_left_q <= batch_count;
      beat_in_batch_q <= '0;
      stream_open_q <= batch_count != 18'd0;
      stream_last_q <= 1'b0;
    end else if (accept) begin
      beat_in_batch_q <= batch_end ? 8'd0 : beat_in_batch_q + 8'd1;
      if (batch_end) begin
        batches_left_q <= batches_left_q - 18'd1;
      end
      stream_open_q <= !stream_last_q;
      stream_last_q <= batches_left_q == 18'd1 && beat_in_batch_q == 8'(BEATS_PER_BATCH - 2);
    end
  end

  // Ready pin register
  // Both outcomes of the current cycle are worked out from registers, and the
  // offered beat only picks one, to keep the pin's path short.
  logic running;
  logic ready_if_taken;
  logic ready_if_not_taken;

  assign running = layer_start | layer_running;
  assign ready_if_taken = running && !stream_last_q && count_after_pop != 4'(DEPTH - 1);
  assign ready_if_not_taken = running && stream_open_q && count_after_pop != 4'(DEPTH);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wgt_ready <= 1'b0;
    end else if (layer_start) begin
      wgt_ready <= batch_count != 18'd0;
    end else begin
      wgt_ready <= accept ? ready_if_taken : ready_if_not_taken;
    end
  end

  // Tap credits
  logic [2:0] beat_in_tap_q;
  logic [2:0] credits_q;
  logic [2:0] credits_next;
  logic       tap_complete;

  assign tap_complete = accept && beat_in_tap_q == 3'(BEATS_PER_TAP - 1);
  assign credits_next = credits_q + {2'b00, tap_complete} - {2'b00, tap_claim};

  always_ff @(posedge clk) begin
    if (!core_rst_n || layer_start) begin
      beat_in_tap_q <= '0;
      credits_q <= '0;
      tap_ready <= 1'b0;
    end else begin
      if (accept) begin
        beat_in_tap_q <= tap_complete ? 3'd0 : beat_in_tap_q + 3'd1;
      end
      credits_q <= credits_next;
      tap_ready <= credits_next != 3'd0;
    end
  end

  // Bank release
  // A bank is free once the slot-7 token of the tap that it holds has passed
  // the crossbar output register. The first beat of the next tap for that bank
  // goes out one cycle later and lands in the tiles one edge after the token's
  // product has been taken from the old weights.
  logic [1:0] bank_free_q;
  logic [2:0] load_beat_q;
  logic       load_bank_q;
  logic       load_first;

  assign load_first = pop && load_beat_q == 3'd0;
  assign pop = count_q != 4'd0 && (load_beat_q != 3'd0 || bank_free_q[load_bank_q]);

  for (genvar k = 0; k < 2; k++) begin : bank
    logic released;
    logic taken;

    assign released = tok3_valid && tok3_slot == 3'd7 && tok3_bank == 1'(k);
    assign taken = load_first && load_bank_q == 1'(k);

    always_ff @(posedge clk) begin
      if (!core_rst_n || layer_start) begin
        bank_free_q[k] <= 1'b1;
      end else if (taken) begin
        bank_free_q[k] <= 1'b0;
      end else if (released) begin
        bank_free_q[k] <= 1'b1;
      end
    end
  end

  // Load sequence
  always_ff @(posedge clk) begin
    if (!core_rst_n || layer_start) begin
      load_beat_q <= '0;
      load_bank_q <= 1'b0;
    end else if (pop) begin
      if (load_beat_q == 3'(BEATS_PER_TAP - 1)) begin
        load_beat_q <= '0;
        load_bank_q <= ~load_bank_q;
      end else begin
        load_beat_q <= load_beat_q + 3'd1;
      end
    end
  end

  // Distribution register
  logic [BEATS_PER_TAP-1:0] column_load_q;
  logic                     distribution_bank_q;
  logic [255:0]             distribution_data_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      column_load_q <= '0;
      distribution_bank_q <= 1'b0;
    end else begin
      for (int k = 0; k < BEATS_PER_TAP; k++) begin
        column_load_q[k] <= pop && load_beat_q == 3'(k);
      end
      distribution_bank_q <= load_bank_q;
    end
  end

  // The data register is clocked through a gate only when the head leaves the
  // FIFO, which keeps the bank-release logic off its 256 data inputs. Between
  // loads it holds the last beat sent.
  logic distribution_clk;

  clock_gate u_distribution_gate (
    .clk        (clk),
    .enable     (pop),
    .test_enable(scan_en),
    .gated_clk  (distribution_clk)
  );

  always_ff @(posedge distribution_clk) begin
    distribution_data_q <= head;
  end

  for (genvar t = 0; t < TILES; t++) begin : tile
    assign wgt_load[t] = column_load_q[t/2];
    assign wgt_load_bank[t] = distribution_bank_q;
    assign wgt_load_data[128*t +: 128] = distribution_data_q[128*(t%2) +: 128];
  end

  // Load deadline
  // A tap's last beat must reach the tiles no later than the edge at which its
  // first token enters the tile operand register, which is one edge after the
  // token is seen here. The bank stays marked loaded until its next tap begins.
  logic [1:0] bank_loaded_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n || layer_start) begin
      bank_loaded_q <= '0;
    end else if (pop) begin
      if (load_beat_q == 3'(BEATS_PER_TAP - 1)) begin
        bank_loaded_q[load_bank_q] <= 1'b1;
      end else if (load_beat_q == 3'd0) begin
        bank_loaded_q[load_bank_q] <= 1'b0;
      end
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
    if (core_rst_n === 1'b1 && checks_armed && tok3_valid) begin
      assert (bank_loaded_q[tok3_bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n === 1'b1 && checks_armed && tap_claim) begin
      assert (credits_q != 3'd0);
    end
  end

endmodule
