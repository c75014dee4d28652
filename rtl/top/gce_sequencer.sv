// Layer sequencer.
//
// The batch, tap and slot counters walk the schedule (tap outer, slot inner)
// two tokens ahead of the issue point, through two look-ahead stages whose
// lane fields the address generator fills in step with ours. The token in
// the second stage is issued into the request queue when the queue has a
// free entry, the weights of its tap are on chip (for a tap's first token)
// and, on tap 26, its slot's drain entry has been emptied. Nothing in the
// issue decision is combinational from a port.
module gce_sequencer
  import gce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Layer
  input  logic        layer_start,
  input  logic [17:0] batch_count,

  // Look-ahead stages, shared with the address generator
  input  logic [1:0]  table_full,
  output logic        load_select,
  output logic        load_candidate,
  output logic [1:0]  tap_x,
  output logic [1:0]  tap_y,
  output logic [1:0]  tap_z,
  output logic [2:0]  slot,
  output logic        table_select,
  output logic        tap_end,
  output logic        batch_end,

  // Request queue
  input  logic        credit,
  output logic        issue,
  output logic [2:0]  issue_slot,
  output logic        issue_first,
  output logic        issue_last,
  output logic        issue_bank,

  // Weights and drain
  input  logic        tap_ready,
  output logic        tap_claim,
  input  logic        slot_drained,
  input  logic [2:0]  slot_drained_slot
);

  // Counter stage
  logic        active_q;
  logic [17:0] batches_left_q;
  logic        bank_q;
  logic        first_tap;
  logic        last_tap;

  // Select stage
  logic        select_valid_q;
  logic [2:0]  select_slot_q;
  logic        select_first_q;
  logic        select_last_q;
  logic        select_bank_q;

  // Candidate stage
  logic        candidate_valid_q;

  logic [SLOTS-1:0] drain_pending_q;
  logic             tap_open;
  logic             drain_open;

  assign first_tap = tap_x == 2'd0 && tap_y == 2'd0 && tap_z == 2'd0;
  assign last_tap = tap_x == 2'd2 && tap_y == 2'd2 && tap_z == 2'd2;

  // Issue decision
  assign tap_open = issue_slot != 3'd0 || tap_ready;
  assign drain_open = !issue_last || !drain_pending_q[issue_slot];
  assign issue = candidate_valid_q && credit && tap_open && drain_open;

  assign load_candidate = select_valid_q && (!candidate_valid_q || issue);
  assign load_select = active_q && table_full[table_select] && (!select_valid_q || load_candidate);
  assign tap_end = load_select && slot == 3'd7;
  assign batch_end = tap_end && last_tap;

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      slot <= '0;
      tap_x <= '0;
      tap_y <= '0;
      tap_z <= '0;
      table_select <= 1'b0;
      bank_q <= 1'b0;
    end else if (layer_start) begin
      active_q <= 1'b1;
      slot <= '0;
      tap_x <= '0;
      tap_y <= '0;
      tap_z <= '0;
      table_select <= 1'b0;
      bank_q <= 1'b0;
    end else if (load_select) begin
      slot <= slot + 1'b1;
      if (tap_end) begin
        bank_q <= !bank_q;
        tap_x <= tap_x == 2'd2 ? 2'd0 : tap_x + 1'b1;
        if (tap_x == 2'd2) begin
          tap_y <= tap_y == 2'd2 ? 2'd0 : tap_y + 1'b1;
          if (tap_y == 2'd2) begin
            tap_z <= tap_z == 2'd2 ? 2'd0 : tap_z + 1'b1;
          end
        end
      end
      if (batch_end) begin
        table_select <= !table_select;
        if (batches_left_q == 18'd1) begin
          active_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batches_left_q <= '0;
    end else if (layer_start) begin
      batches_left_q <= batch_count;
    end else if (batch_end) begin
      batches_left_q <= batches_left_q - 1'b1;
    end
  end

  // Select stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
      select_slot_q <= '0;
      select_first_q <= 1'b0;
      select_last_q <= 1'b0;
      select_bank_q <= 1'b0;
    end else begin
      if (load_select) begin
        select_valid_q <= 1'b1;
      end else if (load_candidate) begin
        select_valid_q <= 1'b0;
      end
      if (load_select) begin
        select_slot_q <= slot;
        select_first_q <= first_tap;
        select_last_q <= last_tap;
        select_bank_q <= bank_q;
      end
    end
  end

  // Candidate stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
      issue_slot <= '0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      issue_bank <= 1'b0;
    end else begin
      if (load_candidate) begin
        candidate_valid_q <= 1'b1;
      end else if (issue) begin
        candidate_valid_q <= 1'b0;
      end
      if (load_candidate) begin
        issue_slot <= select_slot_q;
        issue_first <= select_first_q;
        issue_last <= select_last_q;
        issue_bank <= select_bank_q;
      end
    end
  end

  // Drain entries awaiting their reads, and tap credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pending_q <= '0;
      tap_claim <= 1'b0;
    end else begin
      tap_claim <= issue && issue_slot == 3'd0;
      for (int s = 0; s < SLOTS; s++) begin
        if (layer_start) begin
          drain_pending_q[s] <= 1'b0;
        end else if (issue && issue_last && issue_slot == 3'(s)) begin
          drain_pending_q[s] <= 1'b1;
        end else if (slot_drained && slot_drained_slot == 3'(s)) begin
          drain_pending_q[s] <= 1'b0;
        end
      end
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
  first_token_needs_weights: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (issue && issue_slot == 3'd0) |-> tap_ready
  );

  drain_entry_free: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (issue && issue_last) |-> !drain_pending_q[issue_slot]
  );

  no_stray_drain: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    slot_drained |-> drain_pending_q[slot_drained_slot]
  );

  table_ready_for_select: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    load_select |-> table_full[table_select]
  );

endmodule
