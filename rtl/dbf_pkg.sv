// Sizes shared by the tile and the top.
package dbf_pkg;

  // CONFIGURATION
  // The two-beam derivative is built with DBF_TWO_BEAMS defined. Its REVISION reads its own
  // first release, 3.1, and the four-beam design's reads release 3.0.
`ifdef DBF_TWO_BEAMS
  localparam int NUM_BEAMS = 2;
  localparam logic [11:0] REVISION = 12'h031;   // METAL, MAJOR, MINOR
`else
  localparam int NUM_BEAMS = 4;
  localparam logic [11:0] REVISION = 12'h030;   // METAL, MAJOR, MINOR
`endif

  // DATAPATH WIDTHS
  localparam int SAMPLE_WIDTH = 12;      // input sample x
  localparam int STATE_WIDTH = 18;       // X = 4x, u, v, w, y
  localparam int OUTPUT_WIDTH = 16;      // tile output sample
  localparam int CODE_WIDTH = 10;        // coefficient code, Q1.9

  // TILE ARITHMETIC
  localparam int BOOTH_WIDTH = 15;       // five radix-4 digits of a code, three select bits each
  localparam int PRODUCT_WIDTH = 29;     // carry-save product plus addend << 9

endpackage
