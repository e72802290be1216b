// Celadon-FMT package

package fmt_pkg;

  // Sizing
  localparam int LANES = 32;
  localparam int PIXELS = 32;
  localparam int SAMPLE_BITS = 10;

  // Strip geometry
  localparam int BLOCKS_PER_ROW = 120;
  localparam int BLOCKS_PER_STRIP = 360;
  localparam int BEATS_PER_LINE = 40;
  localparam int LINES_PER_STRIP = 8;

  // Configuration opcodes
  localparam logic [3:0] OP_SET_GEOMETRY = 4'd1;
  localparam logic [3:0] OP_LOAD_SHAPE = 4'd2;
  localparam logic [3:0] OP_SWAP_TABLES = 4'd3;


endpackage
