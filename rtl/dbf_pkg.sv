// Sizes shared by the tile and the top.
package dbf_pkg;

  localparam int NUM_BEAMS = 4;

  // DATAPATH WIDTHS
  localparam int SAMPLE_WIDTH = 12;      // input sample x
  localparam int STATE_WIDTH = 18;       // X = 4x, u, v, w, y
  localparam int OUTPUT_WIDTH = 16;      // tile output sample
  localparam int CODE_WIDTH = 10;        // coefficient code, Q1.9

  // TILE ARITHMETIC
  localparam int BOOTH_WIDTH = 15;       // five radix-4 digits of a code, three select bits each
  localparam int PRODUCT_WIDTH = 29;     // carry-save product plus addend << 9

endpackage
