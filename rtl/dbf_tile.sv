// Fractional-delay tile with one all-pass per beam.
`ifdef DBF_TWO_BEAMS
module dbf_b2_tile
`else
module dbf_tile
`endif
  import dbf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [2*SAMPLE_WIDTH*NUM_BEAMS-1:0] in_data,
  input  logic [NUM_BEAMS-1:0]                in_valid,
  input  logic [NUM_BEAMS-1:0]                in_swap,
  input  logic                                cfg_valid,
  input  logic                                cfg_write,
  input  logic [3:0]                          cfg_addr,
  input  logic [CODE_WIDTH-1:0]               cfg_wdata,
  output logic [CODE_WIDTH-1:0]               cfg_rdata,
  output logic [2*OUTPUT_WIDTH*NUM_BEAMS-1:0] out_data,
  output logic [NUM_BEAMS-1:0]                out_valid,
  output logic [NUM_BEAMS-1:0]                out_swap,
  input  logic                                scan_en,
  input  logic [3:0]                          scan_in,
  output logic [3:0]                          scan_out
);

  // CONFIGURATION
  logic [NUM_BEAMS-1:0][CODE_WIDTH-1:0] shadow_a;
  logic [NUM_BEAMS-1:0][CODE_WIDTH-1:0] shadow_a2;
  logic [NUM_BEAMS-1:0][CODE_WIDTH-1:0] shadow_a4;

  dbf_config config_registers (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .shadow_a  (shadow_a),
    .shadow_a2 (shadow_a2),
    .shadow_a4 (shadow_a4)
  );

  // BEAMS
  for (genvar beam = 0; beam < NUM_BEAMS; beam++) begin : gen_beam
    dbf_allpass allpass (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_pair   (in_data[2*SAMPLE_WIDTH*beam +: 2*SAMPLE_WIDTH]),
      .in_valid  (in_valid[beam]),
      .in_swap   (in_swap[beam]),
      .shadow_a  (shadow_a[beam]),
      .shadow_a2 (shadow_a2[beam]),
      .shadow_a4 (shadow_a4[beam]),
      .out_pair  (out_data[2*OUTPUT_WIDTH*beam +: 2*OUTPUT_WIDTH]),
      .out_valid (out_valid[beam]),
      .out_swap  (out_swap[beam])
    );
  end

  // SCAN
  // The chains are stitched after placement, which rewires these outputs.
  assign scan_out = '0;

endmodule
