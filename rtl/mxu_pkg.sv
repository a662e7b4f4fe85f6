// Sizes shared by the tile and the top
package mxu_pkg;

  // products per tile per cycle (legal: 16, 32)
  localparam int P = 32;

  // tile datapath at P: micro-tiles read a cycle, multipliers in each of
  // the two lanes, column parts of a lane's row reads, and cycles for a
  // strip of 4 x 32 weights
  localparam int READ_TILES = P / 16;
  localparam int LANE_PRODUCTS = P / 2;
  localparam int ROW_PARTS = 32 / LANE_PRODUCTS;
  localparam int STRIP_CYCLES = 2 * ROW_PARTS;

  localparam int TILES = 8;
  localparam int TILE_COLUMNS = 4;
  localparam int BANKS = 4;
  localparam int BANK_WORDS = 256;
  localparam int WORD_BITS = 128;

  // streams
  localparam int ACT_BITS = 128;
  localparam int WGT_BITS = 128;
  localparam int RES_BITS = 256;
  localparam int WGT_ADDR_BITS = 10;
  localparam int RES_INDEX_BITS = 4;

  // segment queue of each tile, in segments (two beats each)
  localparam int ACT_QUEUE_SEGMENTS = 4;

  // beats in one pass: 32 repeats of four segments of two beats
  localparam int PASS_BEATS = 256;
  localparam int PASS_WORDS = 16;

  // scan chains
  localparam int TILE_CHAINS = 4;
  localparam int CLUSTER_CHAINS = 10;

  // tile reset held this many cycles with the clock running at power-up
  localparam int TILE_RESET_CYCLES = 16;

  localparam logic [31:0] ID_VALUE = {16'h4D58, 8'h00, 8'(P)};

endpackage
