// Shared sizes of the engine
package gce_pkg;

  // Sizing
  localparam int LANES = 2;
  localparam int LANE_BITS = (LANES > 2) ? 2 : 1;
  localparam int TILES = 12;
  localparam int CHANNELS = 48;
  localparam int SLOTS = 8;
  localparam int TAPS = 27;
  localparam int BEATS_PER_TAP = 6;

  // Latencies
  localparam int RETURN_LATENCY = 4;
  localparam int REQUANT_LATENCY = 6;

  // Scan chains
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_CFG_CHAINS = 1;
  localparam int TOP_CORE_CHAINS = 11;
  localparam int TOP_CHAINS = TOP_CFG_CHAINS + TOP_CORE_CHAINS;
  localparam int GCE_SCAN_CHAINS = TOP_CHAINS + TILES * TILE_SCAN_CHAINS;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_CONFIG = 16'h000C;
  localparam logic [15:0] REG_SHAPE_X = 16'h0010;
  localparam logic [15:0] REG_SHAPE_Y = 16'h0014;
  localparam logic [15:0] REG_SHAPE_Z = 16'h0018;
  localparam logic [15:0] REG_IN_BASE = 16'h001C;
  localparam logic [15:0] REG_OUT_BASE = 16'h0020;
  localparam logic [15:0] REG_REMAINING = 16'h0024;
  localparam logic [15:0] REG_SHUFFLE = 16'h0100;
  localparam logic [15:0] REG_BIAS = 16'h0200;
  localparam logic [15:0] REG_SCALE = 16'h0300;
  localparam logic [15:0] REG_SHIFT = 16'h0400;

  // Tile parameter fields
  localparam logic [1:0] FIELD_BIAS = 2'd0;
  localparam logic [1:0] FIELD_SCALE = 2'd1;
  localparam logic [1:0] FIELD_SHIFT = 2'd2;

endpackage
