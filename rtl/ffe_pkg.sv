// ============================================================================
// ffe_pkg.sv : Souris-FFE sizes, widths and register addresses
// ============================================================================

package ffe_pkg;

  // ---------------------------------------------------------------- size
  localparam int TAPS       = 9;
  localparam int GROUPS     = TAPS / 3;
  localparam int ENTRIES    = 7;
  localparam int LANES      = 48;
  localparam int TILES      = 8;
  localparam int TILE_LANES = LANES / TILES;

  // ---------------------------------------------------------------- samples
  localparam int SMP_W      = 6;
  localparam int HIST       = TAPS - 1;
  localparam int WINDOW     = HIST + LANES;
  localparam int TILE_SMP   = HIST + TILE_LANES;
  localparam int BEAT_W     = LANES * SMP_W;
  localparam int TILE_SMP_W = TILE_SMP * SMP_W;

  // ---------------------------------------------------------------- tables
  localparam int TBL_W      = 12;
  localparam int MASTER_W   = 16;
  localparam int TBL_BITS   = GROUPS * ENTRIES * TBL_W;
  localparam int SSUM_W     = SMP_W + 2;
  localparam int STEP_W     = 3;
  localparam int STEP_MAX   = (1 << STEP_W) - 1;
  localparam int DELTA_W    = SSUM_W + STEP_MAX;

  // ---------------------------------------------------------------- sums and decisions
  localparam int SUM_W      = TBL_W + SMP_W + $clog2(GROUPS);
  localparam int SOFT_W     = 14;
  localparam int SOFT_SHIFT = 2;
  localparam int ERR_W      = SOFT_W + 1;
  localparam int DEC_W      = 2;
  localparam int THR_COUNT  = 3;
  localparam int REF_COUNT  = 4;
  localparam int THR_BITS   = THR_COUNT * SOFT_W;
  localparam int DEC_BITS   = LANES * DEC_W;
  localparam int TILE_DEC_W = TILE_LANES * DEC_W;

  // ---------------------------------------------------------------- adaptation
  localparam int UPDATE_PERIOD = 12;
  localparam int SLOT_W        = $clog2(LANES);
  localparam int LANE_SEL_W    = $clog2(TILE_LANES);
  localparam int TILE_SEL_W    = $clog2(TILES);

  // ---------------------------------------------------------------- capture
  localparam int CAP_DEPTH      = 256;
  localparam int CAP_ADDR_W     = 8;
  localparam int CAP_RAMS       = 6;
  localparam int CAP_SYMBOLS    = LANES / CAP_RAMS;
  localparam int CAP_WORD_W     = 64;
  localparam int CAP_LEAD       = 7;
  localparam int CAP_VALID_BITS = CAP_DEPTH + CAP_LEAD;

  // ---------------------------------------------------------------- scan
  localparam int TILE_CHAINS = 2;
  localparam int TOP_CHAINS  = 8;
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + TOP_CHAINS;

  // ---------------------------------------------------------------- control port
  localparam int AXI_ADDR_W = 16;
  localparam int AXI_DATA_W = 32;

  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_CTRL      = 16'h0004;
  localparam logic [15:0] ADDR_TE        = 16'h0008;
  localparam logic [15:0] ADDR_THR0      = 16'h0010;
  localparam logic [15:0] ADDR_REF0      = 16'h0020;
  localparam logic [15:0] ADDR_UPDATES   = 16'h0030;
  localparam logic [15:0] ADDR_CAP_CTRL  = 16'h0040;
  localparam logic [15:0] ADDR_CAP_VALID = 16'h0100;
  localparam logic [15:0] ADDR_MASTER    = 16'h1000;
  localparam logic [15:0] ADDR_RAM       = 16'h2000;
  localparam logic [15:0] ADDR_RAM_END   = 16'h5000;

  localparam logic [31:0] ID_VALUE = 32'h4646_4500 + TAPS;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

endpackage
