// Read-address generator.
//
// A walker steps through the output voxels in linear order, one a cycle,
// counting x, y and z and the input address, and writes each lane and slot
// of the next batch into one of two tables while the sequencer reads the
// other. An entry keeps only what the taps need: its in-volume bit, the
// input address of the output voxel, its column mod 12 and whether it lies
// on each face of the volume. The offset of the coming tap is prepared in a
// short pipeline ahead of the counters, so that the candidate stage only
// adds the offset and decodes the padding.
module gce_addr_gen
  import gce_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Layer
  input  logic               layer_start,
  input  logic [9:0]         width,
  input  logic [9:0]         height,
  input  logic [9:0]         depth,
  input  logic [19:0]        in_base,
  input  logic [19:0]        plane_size,
  input  logic [20:0]        voxel_count,

  // Look-ahead stages, driven by the sequencer
  output logic [1:0]         table_full,
  input  logic               load_select,
  input  logic               load_candidate,
  input  logic [1:0]         tap_x,
  input  logic [1:0]         tap_y,
  input  logic [1:0]         tap_z,
  input  logic [2:0]         slot,
  input  logic               table_select,
  input  logic               tap_end,
  input  logic               batch_end,

  // Candidate token, lane fields
  output logic [20*LANES-1:0] candidate_address,
  output logic [LANES-1:0]    candidate_read,
  output logic [LANES-1:0]    candidate_valid,
  output logic [4*LANES-1:0]  candidate_column
);

  localparam int ENTRIES = SLOTS * LANES;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  // Face bits of an entry
  localparam int X_FIRST = 0;
  localparam int X_LAST = 1;
  localparam int Y_FIRST = 2;
  localparam int Y_LAST = 3;
  localparam int Z_FIRST = 4;
  localparam int Z_LAST = 5;

  // Layer constants
  logic [9:0]  width_last_q;
  logic [9:0]  height_last_q;
  logic [9:0]  depth_last_q;
  logic [19:0] width_negative_q;
  logic [19:0] plane_negative_q;

  always_ff @(posedge clk) begin
    width_last_q <= width - 1'b1;
    height_last_q <= height - 1'b1;
    depth_last_q <= depth - 1'b1;
    width_negative_q <= 20'd0 - 20'(width);
    plane_negative_q <= 20'd0 - plane_size;
  end

  // Walker
  logic                  walking_q;
  logic                  priming_q;
  logic [9:0]            x_q;
  logic [9:0]            y_q;
  logic [9:0]            z_q;
  logic [3:0]            column_q;
  logic [19:0]           address_q;
  logic [20:0]           left_q;
  logic                  fill_select_q;
  logic [INDEX_BITS-1:0] fill_index_q;

  logic       step;
  logic       fill_end;
  logic [5:0] faces;

  assign step = walking_q && !table_full[fill_select_q];
  assign fill_end = fill_index_q == INDEX_BITS'(ENTRIES - 1);
  assign faces[X_FIRST] = x_q == '0;
  assign faces[X_LAST] = x_q == width_last_q;
  assign faces[Y_FIRST] = y_q == '0;
  assign faces[Y_LAST] = y_q == height_last_q;
  assign faces[Z_FIRST] = z_q == '0;
  assign faces[Z_LAST] = z_q == depth_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking_q <= 1'b0;
      priming_q <= 1'b0;
      fill_select_q <= 1'b0;
      fill_index_q <= '0;
      table_full <= '0;
      x_q <= '0;
      y_q <= '0;
      z_q <= '0;
      column_q <= '0;
      left_q <= '0;
    end else if (layer_start) begin
      walking_q <= 1'b1;
      priming_q <= 1'b1;
      fill_select_q <= 1'b0;
      fill_index_q <= '0;
      table_full <= '0;
      x_q <= '0;
      y_q <= '0;
      z_q <= '0;
      column_q <= '0;
      left_q <= voxel_count;
    end else begin
      if (batch_end) begin
        table_full[table_select] <= 1'b0;
      end
      if (step) begin
        fill_index_q <= fill_end ? '0 : fill_index_q + 1'b1;
        if (fill_end) begin
          table_full[fill_select_q] <= 1'b1;
          fill_select_q <= !fill_select_q;
          priming_q <= 1'b0;
        end
        if (left_q != '0) begin
          left_q <= left_q - 1'b1;
        end
        x_q <= faces[X_LAST] ? '0 : x_q + 1'b1;
        column_q <= (faces[X_LAST] || column_q == 4'd11) ? '0 : column_q + 1'b1;
        if (faces[X_LAST]) begin
          y_q <= faces[Y_LAST] ? '0 : y_q + 1'b1;
          if (faces[Y_LAST]) begin
            z_q <= faces[Z_LAST] ? '0 : z_q + 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (layer_start) begin
      address_q <= in_base;
    end else if (step) begin
      address_q <= address_q + 1'b1;
    end
  end

  // Tables
  logic [1:0][ENTRIES-1:0]       entry_valid_q;
  logic [1:0][ENTRIES-1:0][5:0]  entry_faces_q;
  logic [1:0][ENTRIES-1:0][19:0] entry_address_q;
  logic [1:0][ENTRIES-1:0][3:0]  entry_column_q;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (!rst_n) begin
          entry_valid_q[t][e] <= 1'b0;
          entry_faces_q[t][e] <= '0;
        end else if (step && fill_select_q == 1'(t) && fill_index_q == INDEX_BITS'(e)) begin
          entry_valid_q[t][e] <= left_q != '0;
          entry_faces_q[t][e] <= faces;
        end
      end
    end
  end

  // The address and column of an entry are clocked through its own gate,
  // opened only for the step that fills it
  for (genvar t = 0; t < 2; t++) begin : table_entry
    for (genvar e = 0; e < ENTRIES; e++) begin : entry
      logic entry_clk;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (step && fill_select_q == 1'(t) && fill_index_q == INDEX_BITS'(e)),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      logic [19:0] entry_address;
      logic [3:0]  entry_column;

      always_ff @(posedge entry_clk) begin
        entry_address <= address_q;
        entry_column <= column_q;
      end

      assign entry_address_q[t][e] = entry_address;
      assign entry_column_q[t][e] = entry_column;
    end
  end

  // Tap offset pipeline
  // While the first table fills, the pipeline works on tap 0 and the
  // counters' offset follows it. Afterwards it works on the tap after the
  // counters' own and settles in two cycles, well inside the eight that a
  // tap lasts.
  logic [1:0]  ahead_x;
  logic [1:0]  ahead_y;
  logic [1:0]  ahead_z;
  logic [19:0] ahead_plane;
  logic [19:0] ahead_row;
  logic [19:0] ahead_sum_q;
  logic [1:0]  ahead_x_q;
  logic [19:0] ahead_offset_q;
  logic [19:0] offset_q;

  always_comb begin
    ahead_x = tap_x == 2'd2 ? 2'd0 : tap_x + 1'b1;
    ahead_y = tap_y;
    ahead_z = tap_z;
    if (tap_x == 2'd2) begin
      ahead_y = tap_y == 2'd2 ? 2'd0 : tap_y + 1'b1;
      if (tap_y == 2'd2) begin
        ahead_z = tap_z == 2'd2 ? 2'd0 : tap_z + 1'b1;
      end
    end
    if (priming_q) begin
      ahead_x = 2'd0;
      ahead_y = 2'd0;
      ahead_z = 2'd0;
    end
  end

  always_comb begin
    case (ahead_z)
      2'd0: ahead_plane = plane_negative_q;
      2'd2: ahead_plane = plane_size;
      default: ahead_plane = '0;
    endcase
    case (ahead_y)
      2'd0: ahead_row = width_negative_q;
      2'd2: ahead_row = 20'(width);
      default: ahead_row = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    ahead_sum_q <= ahead_plane + ahead_row;
    ahead_x_q <= ahead_x;
    ahead_offset_q <= ahead_sum_q + {{19{ahead_x_q == 2'd0}}, ahead_x_q != 2'd1};
    if (priming_q || tap_end) begin
      offset_q <= ahead_offset_q;
    end
  end

  // Select stage
  logic [LANES-1:0]       select_valid_q;
  logic [LANES-1:0][5:0]  select_faces_q;
  logic [LANES-1:0][19:0] select_address_q;
  logic [LANES-1:0][3:0]  select_column_q;
  logic [19:0]            select_offset_q;
  logic [1:0]             select_x_q;
  logic [1:0]             select_y_q;
  logic [1:0]             select_z_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q <= '0;
      select_faces_q <= '0;
      select_x_q <= 2'd1;
      select_y_q <= 2'd1;
      select_z_q <= 2'd1;
    end else if (load_select) begin
      for (int l = 0; l < LANES; l++) begin
        select_valid_q[l] <= entry_valid_q[table_select][SLOTS*l + int'(slot)];
        select_faces_q[l] <= entry_faces_q[table_select][SLOTS*l + int'(slot)];
      end
      select_x_q <= tap_x;
      select_y_q <= tap_y;
      select_z_q <= tap_z;
    end
  end

  always_ff @(posedge clk) begin
    if (load_select) begin
      for (int l = 0; l < LANES; l++) begin
        select_address_q[l] <= entry_address_q[table_select][SLOTS*l + int'(slot)];
        select_column_q[l] <= entry_column_q[table_select][SLOTS*l + int'(slot)];
      end
      select_offset_q <= offset_q;
    end
  end

  // Candidate stage
  logic [LANES-1:0] padding;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      padding[l] = (select_x_q == 2'd0 && select_faces_q[l][X_FIRST])
                || (select_x_q == 2'd2 && select_faces_q[l][X_LAST])
                || (select_y_q == 2'd0 && select_faces_q[l][Y_FIRST])
                || (select_y_q == 2'd2 && select_faces_q[l][Y_LAST])
                || (select_z_q == 2'd0 && select_faces_q[l][Z_FIRST])
                || (select_z_q == 2'd2 && select_faces_q[l][Z_LAST]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= '0;
      candidate_read <= '0;
    end else if (load_candidate) begin
      candidate_valid <= select_valid_q;
      candidate_read <= select_valid_q & ~padding;
    end
  end

  // The column is that of the input voxel, so a padded lane still gets the
  // column one step past the face.
  always_ff @(posedge clk) begin
    if (load_candidate) begin
      for (int l = 0; l < LANES; l++) begin
        candidate_address[20*l +: 20] <= select_address_q[l] + select_offset_q;
        case (select_x_q)
          2'd0: candidate_column[4*l +: 4] <= select_column_q[l] == 4'd0 ? 4'd11 : select_column_q[l] - 1'b1;
          2'd2: candidate_column[4*l +: 4] <= select_column_q[l] == 4'd11 ? 4'd0 : select_column_q[l] + 1'b1;
          default: candidate_column[4*l +: 4] <= select_column_q[l];
        endcase
      end
    end
  end

endmodule
