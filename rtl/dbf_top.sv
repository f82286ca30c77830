// Arborg-DBF beamformer top level: ingress, delay lines, twelve tiles, combiner and control.
`ifdef DBF_TWO_BEAMS
module dbf_b2_top
`else
module dbf_top
`endif
  import dbf_pkg::NUM_BEAMS;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // INGRESS
  input  logic [287:0]              ingress_data,
  input  logic [11:0]               ingress_valid,

  // EGRESS
  output logic [32*NUM_BEAMS-1:0]   egress_data,
  output logic [NUM_BEAMS-1:0]      egress_valid,

  // STROBE
  input  logic                      sym_strobe,

  // APB4
  input  logic                      pclk,
  input  logic                      presetn,
  input  logic [11:0]               paddr,
  input  logic                      psel,
  input  logic                      penable,
  input  logic                      pwrite,
  input  logic [31:0]               pwdata,
  input  logic [3:0]                pstrb,
  input  logic [2:0]                pprot,
  output logic [31:0]               prdata,
  output logic                      pready,
  output logic                      pslverr,

  // SCAN
  input  logic                      scan_en,
  input  logic [15:0]               scan_in,
  output logic [15:0]               scan_out
);

  localparam int SUBARRAYS = 12;

  // CONTROL
  logic                      ingress_rst_n;
  logic [11:0]               delay_rst_n;
  logic [11:0]               tile_rst_n;
  logic                      combiner_rst_n;
  logic [NUM_BEAMS-1:0]      clip;
  logic [12*8*NUM_BEAMS-1:0] delay_shadow;
  logic [3*NUM_BEAMS-1:0]    shift_shadow;
  logic                      swap_pulse;
  logic [11:0]               cfg_valid;
  logic                      cfg_write;
  logic [3:0]                cfg_addr;
  logic [9:0]                cfg_wdata;
  logic [119:0]              cfg_rdata;

  dbf_control u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_en        (scan_en),
    .sym_strobe     (sym_strobe),
    .clip           (clip),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .pstrb          (pstrb),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .ingress_rst_n  (ingress_rst_n),
    .delay_rst_n    (delay_rst_n),
    .tile_rst_n     (tile_rst_n),
    .combiner_rst_n (combiner_rst_n),
    .delay_shadow   (delay_shadow),
    .shift_shadow   (shift_shadow),
    .swap_pulse     (swap_pulse),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata)
  );

  // INGRESS
  logic [287:0] spine_data;
  logic [11:0]  spine_valid;

  dbf_ingress u_ingress (
    .clk           (clk),
    .rst_n         (ingress_rst_n),
    .ingress_data  (ingress_data),
    .ingress_valid (ingress_valid),
    .spine_data    (spine_data),
    .spine_valid   (spine_valid)
  );

  // DELAY LINES
  logic [24*NUM_BEAMS-1:0] window_data [SUBARRAYS];
  logic [NUM_BEAMS-1:0]    window_valid [SUBARRAYS];
  logic [NUM_BEAMS-1:0]    window_swap [SUBARRAYS];

  for (genvar subarray = 0; subarray < SUBARRAYS; subarray++) begin : gen_delay_line
    dbf_delay_line u_delay_line (
      .clk          (clk),
      .rst_n        (delay_rst_n[subarray]),
      .scan_en      (scan_en),
      .spine_data   (spine_data[24*subarray +: 24]),
      .spine_valid  (spine_valid[subarray]),
      .delay_shadow (delay_shadow[8*NUM_BEAMS*subarray +: 8*NUM_BEAMS]),
      .swap_pulse   (swap_pulse),
      .tile_data    (window_data[subarray]),
      .tile_valid   (window_valid[subarray]),
      .tile_swap    (window_swap[subarray])
    );
  end

  // TILES
  // The tile scan chains are stitched after placement. The derivative's tile is hardened under
  // a name of its own.
`ifdef DBF_TWO_BEAMS
  `define DBF_TILE dbf_b2_tile
`else
  `define DBF_TILE dbf_tile
`endif
  logic [11:0][32*NUM_BEAMS-1:0] tile_data;
  logic [11:0][NUM_BEAMS-1:0]    tile_valid;
  logic [11:0][NUM_BEAMS-1:0]    tile_swap;
  logic [3:0]                    tile_scan_out [SUBARRAYS];

  `DBF_TILE u_tile_0 (
    .clk       (clk),
    .rst_n     (tile_rst_n[0]),
    .in_data   (window_data[0]),
    .in_valid  (window_valid[0]),
    .in_swap   (window_swap[0]),
    .cfg_valid (cfg_valid[0]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[9:0]),
    .out_data  (tile_data[0]),
    .out_valid (tile_valid[0]),
    .out_swap  (tile_swap[0]),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  (tile_scan_out[0])
  );

  `DBF_TILE u_tile_1 (
    .clk       (clk),
    .rst_n     (tile_rst_n[1]),
    .in_data   (window_data[1]),
    .in_valid  (window_valid[1]),
    .in_swap   (window_swap[1]),
    .cfg_valid (cfg_valid[1]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[19:10]),
    .out_data  (tile_data[1]),
    .out_valid (tile_valid[1]),
    .out_swap  (tile_swap[1]),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  (tile_scan_out[1])
  );

  `DBF_TILE u_tile_2 (
    .clk       (clk),
    .rst_n     (tile_rst_n[2]),
    .in_data   (window_data[2]),
    .in_valid  (window_valid[2]),
    .in_swap   (window_swap[2]),
    .cfg_valid (cfg_valid[2]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[29:20]),
    .out_data  (tile_data[2]),
    .out_valid (tile_valid[2]),
    .out_swap  (tile_swap[2]),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  (tile_scan_out[2])
  );

  `DBF_TILE u_tile_3 (
    .clk       (clk),
    .rst_n     (tile_rst_n[3]),
    .in_data   (window_data[3]),
    .in_valid  (window_valid[3]),
    .in_swap   (window_swap[3]),
    .cfg_valid (cfg_valid[3]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[39:30]),
    .out_data  (tile_data[3]),
    .out_valid (tile_valid[3]),
    .out_swap  (tile_swap[3]),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  (tile_scan_out[3])
  );

  `DBF_TILE u_tile_4 (
    .clk       (clk),
    .rst_n     (tile_rst_n[4]),
    .in_data   (window_data[4]),
    .in_valid  (window_valid[4]),
    .in_swap   (window_swap[4]),
    .cfg_valid (cfg_valid[4]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[49:40]),
    .out_data  (tile_data[4]),
    .out_valid (tile_valid[4]),
    .out_swap  (tile_swap[4]),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  (tile_scan_out[4])
  );

  `DBF_TILE u_tile_5 (
    .clk       (clk),
    .rst_n     (tile_rst_n[5]),
    .in_data   (window_data[5]),
    .in_valid  (window_valid[5]),
    .in_swap   (window_swap[5]),
    .cfg_valid (cfg_valid[5]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[59:50]),
    .out_data  (tile_data[5]),
    .out_valid (tile_valid[5]),
    .out_swap  (tile_swap[5]),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  (tile_scan_out[5])
  );

  `DBF_TILE u_tile_6 (
    .clk       (clk),
    .rst_n     (tile_rst_n[6]),
    .in_data   (window_data[6]),
    .in_valid  (window_valid[6]),
    .in_swap   (window_swap[6]),
    .cfg_valid (cfg_valid[6]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[69:60]),
    .out_data  (tile_data[6]),
    .out_valid (tile_valid[6]),
    .out_swap  (tile_swap[6]),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  (tile_scan_out[6])
  );

  `DBF_TILE u_tile_7 (
    .clk       (clk),
    .rst_n     (tile_rst_n[7]),
    .in_data   (window_data[7]),
    .in_valid  (window_valid[7]),
    .in_swap   (window_swap[7]),
    .cfg_valid (cfg_valid[7]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[79:70]),
    .out_data  (tile_data[7]),
    .out_valid (tile_valid[7]),
    .out_swap  (tile_swap[7]),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  (tile_scan_out[7])
  );

  `DBF_TILE u_tile_8 (
    .clk       (clk),
    .rst_n     (tile_rst_n[8]),
    .in_data   (window_data[8]),
    .in_valid  (window_valid[8]),
    .in_swap   (window_swap[8]),
    .cfg_valid (cfg_valid[8]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[89:80]),
    .out_data  (tile_data[8]),
    .out_valid (tile_valid[8]),
    .out_swap  (tile_swap[8]),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  (tile_scan_out[8])
  );

  `DBF_TILE u_tile_9 (
    .clk       (clk),
    .rst_n     (tile_rst_n[9]),
    .in_data   (window_data[9]),
    .in_valid  (window_valid[9]),
    .in_swap   (window_swap[9]),
    .cfg_valid (cfg_valid[9]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[99:90]),
    .out_data  (tile_data[9]),
    .out_valid (tile_valid[9]),
    .out_swap  (tile_swap[9]),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  (tile_scan_out[9])
  );

  `DBF_TILE u_tile_10 (
    .clk       (clk),
    .rst_n     (tile_rst_n[10]),
    .in_data   (window_data[10]),
    .in_valid  (window_valid[10]),
    .in_swap   (window_swap[10]),
    .cfg_valid (cfg_valid[10]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[109:100]),
    .out_data  (tile_data[10]),
    .out_valid (tile_valid[10]),
    .out_swap  (tile_swap[10]),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  (tile_scan_out[10])
  );

  `DBF_TILE u_tile_11 (
    .clk       (clk),
    .rst_n     (tile_rst_n[11]),
    .in_data   (window_data[11]),
    .in_valid  (window_valid[11]),
    .in_swap   (window_swap[11]),
    .cfg_valid (cfg_valid[11]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[119:110]),
    .out_data  (tile_data[11]),
    .out_valid (tile_valid[11]),
    .out_swap  (tile_swap[11]),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  (tile_scan_out[11])
  );

  // COMBINER
  dbf_combiner u_combiner (
    .clk          (clk),
    .rst_n        (combiner_rst_n),
    .tile_data    (tile_data),
    .tile_valid   (tile_valid),
    .tile_swap    (tile_swap),
    .shift_shadow (shift_shadow),
    .egress_data  (egress_data),
    .egress_valid (egress_valid),
    .clip         (clip)
  );

  // SCAN
  // The chains are stitched after placement, which rewires these outputs.
  assign scan_out = '0;

`undef DBF_TILE

endmodule
