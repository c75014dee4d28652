// Control registers and layer start.
//
// Holds the register map and forwards bias, scale and shift writes to the
// tiles. A start first computes the plane size W x H and the volume V with a
// shift-and-add multiplier, then the batch count ceil(V / 8L) by a restoring
// division, and only then pulses layer_start. A start with a zero dimension,
// or a volume over 2^20 voxels, finishes at once. While the engine is busy
// every write is ignored, so the layer keeps the settings that it started
// with. Such a write sets DROPPED, which the next start clears. REMAINING
// reads the collector's count of the layer's result writes still to come,
// and ignores writes.
module gce_ctrl_regs
  import gce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Access from the register port
  input  logic                        access_valid,
  input  logic                        access_write,
  input  logic [15:0]                 access_addr,
  input  logic [19:0]                 access_wdata,
  output logic [31:0]                 access_rdata,

  // Layer
  input  logic                        layer_done,
  input  logic [20:0]                 writes_left,
  output logic                        layer_start,
  output logic                        layer_running,

  // Settings of the layer
  output logic                        relu_en,
  output logic [9:0]                  width,
  output logic [9:0]                  height,
  output logic [9:0]                  depth,
  output logic [19:0]                 in_base,
  output logic [19:0]                 out_base,
  output logic [19:0]                 plane_size,
  output logic [20:0]                 voxel_count,
  output logic [17:0]                 batch_count,
  output logic [6*CHANNELS-1:0]       shuffle_table,

  // Channel parameter writes to the tiles
  output logic [TILES-1:0]            param_valid,
  output logic [1:0]                  param_channel,
  output logic [1:0]                  param_field,
  output logic [19:0]                 param_data
);

  localparam int BATCH_VOXELS = SLOTS * LANES;
  localparam int STEP_BITS = 5;
  localparam int SHAPE_STEPS = 10;
  localparam int DIVIDE_STEPS = 18;
  localparam logic [31:0] ID_VALUE = {24'h474345, 8'(LANES)};
  localparam logic [29:0] VOLUME_LIMIT = 30'(1 << 20);

  typedef enum logic [2:0] {
    IDLE,
    PLANE,
    VOLUME,
    BATCHES,
    RUN
  } state_t;

  state_t               state_q;
  logic                 busy_q;
  logic                 done_q;
  logic                 dropped_q;
  logic [29:0]          work_q;
  logic [29:0]          multiplicand_q;
  logic [9:0]           multiplier_q;
  logic [1:0]           remainder_q;
  logic [STEP_BITS-1:0] step_q;

  logic        write;
  logic        start;
  logic        settings_write;
  logic        zero_shape;
  logic [29:0] product;
  logic        last_step;
  logic [29:0] batch_numerator;
  logic [2:0]  partial;
  logic        quotient_bit;
  logic [1:0]  partial_left;

  // Address decode
  logic       hit_shuffle;
  logic       hit_param;
  logic [5:0] entry;

  assign write = access_valid && access_write;
  assign entry = access_addr[7:2];
  assign hit_shuffle = access_addr[15:8] == REG_SHUFFLE[15:8] && access_addr[1:0] == 2'b00 && entry < 6'(CHANNELS);
  assign hit_param = access_addr[1:0] == 2'b00 && entry < 6'(CHANNELS);
  assign settings_write = write && !busy_q;
  assign start = write && access_addr == REG_CTRL && access_wdata[0] && !busy_q;
  assign zero_shape = width == '0 || height == '0 || depth == '0;

  // Settings, shuffle table and the parameter write registers are clocked
  // through one gate, open in reset and for a write that is not ignored
  logic settings_clk;

  clock_gate u_settings_gate (
    .clk        (clk),
    .enable     (!rst_n || settings_write),
    .test_enable(scan_en),
    .gated_clk  (settings_clk)
  );

  // Settings
  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      relu_en <= 1'b0;
      width <= 10'd1;
      height <= 10'd1;
      depth <= 10'd1;
      in_base <= '0;
      out_base <= '0;
    end else if (settings_write) begin
      case (access_addr)
        REG_CONFIG: relu_en <= access_wdata[0];
        REG_SHAPE_X: width <= access_wdata[9:0];
        REG_SHAPE_Y: height <= access_wdata[9:0];
        REG_SHAPE_Z: depth <= access_wdata[9:0];
        REG_IN_BASE: in_base <= access_wdata[19:0];
        REG_OUT_BASE: out_base <= access_wdata[19:0];
        default: ;
      endcase
    end
  end

  // Shuffle table, identity after reset
  always_ff @(posedge settings_clk) begin
    for (int o = 0; o < CHANNELS; o++) begin
      if (!rst_n) begin
        shuffle_table[6*o +: 6] <= 6'(o);
      end else if (settings_write && hit_shuffle && entry == 6'(o)) begin
        shuffle_table[6*o +: 6] <= access_wdata[5:0];
      end
    end
  end

  // Channel parameters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      param_valid <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        param_valid[t] <= settings_write && hit_param && entry[5:2] == 4'(t) && (access_addr[15:8] == REG_BIAS[15:8] || access_addr[15:8] == REG_SCALE[15:8] || access_addr[15:8] == REG_SHIFT[15:8]);
      end
    end
  end

  always_ff @(posedge settings_clk) begin
    param_channel <= entry[1:0];
    case (access_addr[15:8])
      REG_SCALE[15:8]: begin
        param_field <= FIELD_SCALE;
        param_data <= {4'b0, access_wdata[15:0]};
      end
      REG_SHIFT[15:8]: begin
        param_field <= FIELD_SHIFT;
        param_data <= {15'b0, access_wdata[4:0]};
      end
      default: begin
        param_field <= FIELD_BIAS;
        param_data <= access_wdata[19:0];
      end
    endcase
  end

  // Read mux
  always_comb begin
    access_rdata = '0;
    case (access_addr)
      REG_ID: access_rdata = ID_VALUE;
      REG_STATUS: access_rdata = {29'b0, dropped_q, done_q, busy_q};
      REG_CONFIG: access_rdata = {31'b0, relu_en};
      REG_SHAPE_X: access_rdata = {22'b0, width};
      REG_SHAPE_Y: access_rdata = {22'b0, height};
      REG_SHAPE_Z: access_rdata = {22'b0, depth};
      REG_IN_BASE: access_rdata = {12'b0, in_base};
      REG_OUT_BASE: access_rdata = {12'b0, out_base};
      REG_REMAINING: access_rdata = {11'b0, writes_left};
      default: ;
    endcase
    for (int o = 0; o < CHANNELS; o++) begin
      if (hit_shuffle && entry == 6'(o)) begin
        access_rdata = {26'b0, shuffle_table[6*o +: 6]};
      end
    end
  end

  // Shape arithmetic
  // The multiplier takes one bit a cycle, so the plane and the volume take
  // ten cycles each. The division by L works on ceil(V / 8), one bit a cycle.
  assign product = work_q + (multiplier_q[0] ? multiplicand_q : '0);
  assign last_step = step_q == STEP_BITS'(state_q == BATCHES ? DIVIDE_STEPS - 1 : SHAPE_STEPS - 1);
  assign batch_numerator = (product + 30'(BATCH_VOXELS - 1)) >> 3;
  assign partial = {remainder_q, work_q[DIVIDE_STEPS-1]};
  assign quotient_bit = partial >= 3'(LANES);
  assign partial_left = 2'(quotient_bit ? partial - 3'(LANES) : partial);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      layer_start <= 1'b0;
      layer_running <= 1'b0;
      step_q <= '0;
    end else begin
      layer_start <= 1'b0;
      layer_running <= (layer_running || layer_start) && !layer_done;
      case (state_q)
        IDLE: begin
          if (start) begin
            step_q <= '0;
            done_q <= zero_shape;
            busy_q <= !zero_shape;
            if (!zero_shape) begin
              state_q <= PLANE;
            end
          end
        end
        PLANE: begin
          step_q <= step_q + 1'b1;
          if (last_step) begin
            step_q <= '0;
            state_q <= VOLUME;
          end
        end
        VOLUME: begin
          step_q <= step_q + 1'b1;
          if (last_step) begin
            step_q <= '0;
            if (product > VOLUME_LIMIT) begin
              busy_q <= 1'b0;
              done_q <= 1'b1;
              state_q <= IDLE;
            end else begin
              state_q <= BATCHES;
            end
          end
        end
        BATCHES: begin
          step_q <= step_q + 1'b1;
          if (last_step) begin
            layer_start <= 1'b1;
            state_q <= RUN;
          end
        end
        RUN: begin
          if (layer_done) begin
            busy_q <= 1'b0;
            done_q <= 1'b1;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Writes dropped while busy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_q <= 1'b0;
    end else if (start) begin
      dropped_q <= 1'b0;
    end else if (write && busy_q) begin
      dropped_q <= 1'b1;
    end
  end

  // Arithmetic registers
  always_ff @(posedge clk) begin
    case (state_q)
      IDLE: begin
        work_q <= '0;
        multiplicand_q <= 30'(width);
        multiplier_q <= height;
      end
      PLANE: begin
        work_q <= product;
        multiplicand_q <= multiplicand_q << 1;
        multiplier_q <= multiplier_q >> 1;
        if (last_step) begin
          plane_size <= product[19:0];
          work_q <= '0;
          multiplicand_q <= product;
          multiplier_q <= depth;
        end
      end
      VOLUME: begin
        work_q <= product;
        multiplicand_q <= multiplicand_q << 1;
        multiplier_q <= multiplier_q >> 1;
        remainder_q <= '0;
        if (last_step) begin
          voxel_count <= product[20:0];
          work_q <= batch_numerator;
        end
      end
      BATCHES: begin
        work_q <= {work_q[28:0], quotient_bit};
        remainder_q <= partial_left;
        if (last_step) begin
          batch_count <= {work_q[16:0], quotient_bit};
        end
      end
      default: ;
    endcase
  end

endmodule
