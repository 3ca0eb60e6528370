// Spadefish-SMX shared sizes
package smx_pkg;

  // Lanes per tile; only 8 meets one key tile every 256 cycles
  parameter int LANES = 8;

  parameter int TILES = 8;
  parameter int SCORES = TILES * LANES;
  parameter int ROW_BITS = 7;

  // Score and maximum formats
  parameter int BF16_BITS = 16;
  parameter int FIX_FRAC = 12;
  parameter int FIX_BITS = 21;
  parameter int MAX_BITS = 9;
  parameter int SHIFT_BITS = 9;
  parameter logic signed [MAX_BITS-1:0] MAX_NONE = -9'sd256;

  // Sum formats
  parameter int SUM_FRAC = 24;
  parameter int LANE_SUM_BITS = 25;
  parameter int CHUNK_SUM_BITS = 28;
  parameter int TILE_SUM_BITS = 29;
  parameter int ROW_SUM_BITS = 32;

endpackage
