// ---------------------------------------------------------------------------
// scu_pkg.sv: shared sizes, codes and field constants
// ---------------------------------------------------------------------------
package scu_pkg;

  // Base multipliers per lane, accepted 2 or 3; 2 gives the synthesized
  // lane nearest its cell estimate
  localparam int LANE_MULTIPLIERS   = 2;
  localparam int FINISH_MULTIPLIERS = 2;

  // Field widths
  localparam int M31_WIDTH = 31;
  localparam int EXT_WIDTH = 124;
  localparam logic [30:0] M31_P = 31'h7FFF_FFFF;

  // Segment geometry
  localparam int LANES          = 8;
  localparam int LANE_ROWS      = 256;
  localparam int ROW_WIDTH      = 20;
  localparam int LOCAL_ROW_WIDTH = 17;
  localparam int MIN_SIZE       = 4;
  localparam int MAX_SIZE       = 20;

  // Ingest beat kinds, tdata[63:60]
  localparam logic [3:0] BEAT_ROW    = 4'h0;
  localparam logic [3:0] BEAT_HEADER = 4'h1;
  localparam logic [3:0] BEAT_WEIGHT = 4'h2;

  // Weight tables
  localparam logic [1:0] TABLE_LOW    = 2'd0;
  localparam logic [1:0] TABLE_MIDDLE = 2'd1;
  localparam logic [1:0] TABLE_HIGH   = 2'd2;

  // Down-bus commands
  localparam logic [2:0] DN_CLEAR  = 3'd1;
  localparam logic [2:0] DN_ROW    = 3'd2;
  localparam logic [2:0] DN_WEIGHT = 3'd3;
  localparam logic [2:0] DN_START  = 3'd4;

  // Up-bus beat kinds
  localparam logic [1:0] UP_SUMS     = 2'd0;
  localparam logic [1:0] UP_BOUND_AB = 2'd1;
  localparam logic [1:0] UP_BOUND_CW = 2'd2;

  // Error causes, STATUS[15:12]
  localparam logic [3:0] ERROR_NONE     = 4'd0;
  localparam logic [3:0] ERROR_ORDER    = 4'd1;
  localparam logic [3:0] ERROR_RANGE    = 4'd2;
  localparam logic [3:0] ERROR_KIND     = 4'd3;
  localparam logic [3:0] ERROR_CAPACITY = 4'd4;
  localparam logic [3:0] ERROR_SIZE     = 4'd5;

  // Register ring
  localparam int RING_FLIT_WIDTH = 48;
  localparam logic [7:0] REG_SEGMENT = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS  = 8'h02;
  localparam logic [7:0] REG_ID      = 8'h03;
  localparam logic [31:0] UNIT_ID    = 32'h05C0_0001;
  localparam logic [1:0] RING_DONE    = 2'd0;
  localparam logic [1:0] RING_REFUSED = 2'd1;
  localparam logic [1:0] RING_NO_REG  = 2'd2;

  // Scan chains
  localparam int LANE_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS  = 24;
  localparam int SCAN_CHAINS      = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
