// Request skid queue and tag pipeline.
//
// Two entries in order: the head, whose registers drive the request pins,
// and a skid entry. The sequencer pushes only while the skid entry is empty,
// so act_req_ready ends at the head and the valid bits. A token without a
// read waits at the head for one cycle with act_req_valid low and then
// leaves, so it never overtakes a stalled request. A token leaving the head
// enters the tag pipeline, which delays it until its read data are captured.
module gce_req_queue
  import gce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // From the sequencer and the address generator
  input  logic                    push,
  input  logic [20*LANES-1:0]     push_address,
  input  logic [LANES-1:0]        push_read,
  input  logic [LANES-1:0]        push_valid,
  input  logic [4*LANES-1:0]      push_column,
  input  logic [2:0]              push_slot,
  input  logic                    push_first,
  input  logic                    push_last,
  input  logic                    push_bank,
  output logic                    credit,

  // Request pins
  output logic                    act_req_valid,
  input  logic                    act_req_ready,
  output logic [20*LANES-1:0]     act_req_addr,
  output logic [LANES-1:0]        act_req_lane,

  // Token at the crossbar input register
  output logic                    tok_valid,
  output logic [LANES-1:0]        tok_lane_valid,
  output logic [LANES-1:0]        tok_lane_zero,
  output logic [4*LANES-1:0]      tok_column,
  output logic [2:0]              tok_slot,
  output logic                    tok_first,
  output logic                    tok_last,
  output logic                    tok_bank
);

  typedef struct packed {
    logic [LANES-1:0] read;
    logic [LANES-1:0] valid;
    logic [2:0]       slot;
    logic             first;
    logic             last;
    logic             bank;
  } flags_t;

  localparam int STAGES = RETURN_LATENCY + 1;

  flags_t                push_flags;
  flags_t                head_flags_q;
  flags_t                skid_flags_q;
  logic                  head_present_q;
  logic                  skid_present_q;
  logic [4*LANES-1:0]    head_column_q;
  logic [20*LANES-1:0]   skid_address_q;
  logic [4*LANES-1:0]    skid_column_q;
  logic                  head_leave;
  logic                  head_open;

  assign push_flags = '{
    read: push_read,
    valid: push_valid,
    slot: push_slot,
    first: push_first,
    last: push_last,
    bank: push_bank
  };

  assign credit = !skid_present_q;
  assign head_leave = head_present_q && (!act_req_valid || act_req_ready);
  assign head_open = !head_present_q || head_leave;

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_present_q <= 1'b0;
      skid_present_q <= 1'b0;
      act_req_valid <= 1'b0;
    end else if (head_open) begin
      head_present_q <= skid_present_q || push;
      skid_present_q <= 1'b0;
      act_req_valid <= skid_present_q ? |skid_flags_q.read : push && |push_read;
    end else if (push) begin
      skid_present_q <= 1'b1;
    end
  end

  // Head, which drives the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_flags_q <= '0;
    end else if (head_open) begin
      head_flags_q <= skid_present_q ? skid_flags_q : push_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (head_open) begin
      act_req_addr <= skid_present_q ? skid_address_q : push_address;
      head_column_q <= skid_present_q ? skid_column_q : push_column;
    end
  end

  assign act_req_lane = head_flags_q.read;

  // Skid entry, written only while empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_flags_q <= '0;
    end else if (credit) begin
      skid_flags_q <= push_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (credit) begin
      skid_address_q <= push_address;
      skid_column_q <= push_column;
    end
  end

  // Tag pipeline
  // Stage 0 takes the token at the edge where it leaves the head, which for
  // a read is the edge that accepts the request, so the last stage is loaded
  // at the edge that captures the return beat.
  logic [STAGES-1:0]                   tag_present_q;
  flags_t [STAGES-1:0]                 tag_flags_q;
  logic [STAGES-1:0][4*LANES-1:0]      tag_column_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_present_q <= '0;
      tag_flags_q <= '0;
    end else begin
      tag_present_q[0] <= head_leave;
      tag_flags_q[0] <= head_flags_q;
      for (int s = 1; s < STAGES; s++) begin
        tag_present_q[s] <= tag_present_q[s-1];
        tag_flags_q[s] <= tag_flags_q[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_column_q[0] <= head_column_q;
    for (int s = 1; s < STAGES; s++) begin
      tag_column_q[s] <= tag_column_q[s-1];
    end
  end

  assign tok_valid = tag_present_q[STAGES-1];
  assign tok_lane_valid = tag_flags_q[STAGES-1].valid;
  assign tok_lane_zero = ~tag_flags_q[STAGES-1].read;
  assign tok_column = tag_column_q[STAGES-1];
  assign tok_slot = tag_flags_q[STAGES-1].slot;
  assign tok_first = tag_flags_q[STAGES-1].first;
  assign tok_last = tag_flags_q[STAGES-1].last;
  assign tok_bank = tag_flags_q[STAGES-1].bank;

  // Checks start after the first reset edge, so that the state from before
  // any reset is never judged. The flop feeds only the checks.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Checks
  push_into_free_entry: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    push |-> credit
  );

  request_held_until_accepted: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (act_req_valid && !act_req_ready) |=> (act_req_valid && $stable(act_req_addr) && $stable(act_req_lane))
  );

  request_carries_a_read: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    act_req_valid |-> (head_present_q && |act_req_lane)
  );

endmodule
