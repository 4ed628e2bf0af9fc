// ------------------------------------------------------------------
// idw_pkg.sv
// Sizes and record layout shared by the RTL
// ------------------------------------------------------------------

package idw_pkg;

  // Structure
  localparam int TILES             = 8;
  localparam int LANES             = 4;
  localparam int SLOTS             = 8;

  // Scan chains
  localparam int TILE_CHAINS       = 36;
  localparam int TOP_RENDER_CHAINS = 20;
  localparam int TOP_FABRIC_CHAINS = 2;
  localparam int SCAN_CHAINS       = TILES * TILE_CHAINS + TOP_RENDER_CHAINS + TOP_FABRIC_CHAINS;

  // Quad and address fields
  localparam int ID_W              = 24;
  localparam int COV_W             = 8;
  localparam int QUAD_COV_W        = LANES * COV_W;
  localparam int POS_W             = 12;
  localparam int LX_W              = 9;
  localparam int LY_W              = 12;
  localparam int PITCH_W           = 10;
  localparam int ADDR_W            = 20;
  localparam int QUAD_W            = ID_W + QUAD_COV_W + LX_W + LY_W;

  // Record
  localparam int REC_W             = 128;
  localparam int REC_USED          = 114;
  localparam int ENTRIES           = 4;
  localparam int SAMPLES           = 8;
  localparam int PALETTE_LSB       = 96;
  localparam int COUNT_LSB         = 112;

  // Queue depths
  localparam int FIFO_DEPTH        = 8;
  localparam int WINDOW_DEPTH      = 20;
  localparam int RETURN_DEPTH      = 15;
  localparam int WRITEBACK_DEPTH   = 8;
  localparam int RESET_HOLD        = 16;

endpackage
