// Control unit: reset synchronizers and fan-out, register file, bridge and configuration bus.
module dbf_control
  import dbf_pkg::NUM_BEAMS;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pclk,
  input  logic                       presetn,
  input  logic                       scan_en,
  input  logic                       sym_strobe,
  input  logic [NUM_BEAMS-1:0]       clip,

  // APB4
  input  logic [11:0]                paddr,
  input  logic                       psel,
  input  logic                       penable,
  input  logic                       pwrite,
  input  logic [31:0]                pwdata,
  input  logic [3:0]                 pstrb,
  output logic [31:0]                prdata,
  output logic                       pready,
  output logic                       pslverr,

  // UNIT RESETS
  output logic                       ingress_rst_n,
  output logic [11:0]                delay_rst_n,
  output logic [11:0]                tile_rst_n,
  output logic                       combiner_rst_n,

  // SETTINGS
  output logic [12*8*NUM_BEAMS-1:0]  delay_shadow,
  output logic [3*NUM_BEAMS-1:0]     shift_shadow,
  output logic                       swap_pulse,

  // CONFIGURATION BUS
  output logic [11:0]                cfg_valid,
  output logic                       cfg_write,
  output logic [3:0]                 cfg_addr,
  output logic [9:0]                 cfg_wdata,
  input  logic [119:0]               cfg_rdata
);

  // RESET SYNCHRONIZERS
  logic core_rst_sync_n;
  logic apb_rst_n;

  dbf_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  dbf_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_rst_n)
  );

  // CORE RESET FAN-OUT
  // Two register stages after the synchronizer, the second one copied per unit, so every
  // unit leaves reset on edge R + 3. The stages clear with the synchronizer, so the units
  // are held in reset from power-up without waiting for two clock edges.
  logic core_reset_retimed_n;
  logic control_rst_n;

  always_ff @(posedge clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      core_reset_retimed_n <= 1'b0;
      ingress_rst_n <= 1'b0;
      delay_rst_n <= '0;
      tile_rst_n <= '0;
      combiner_rst_n <= 1'b0;
      control_rst_n <= 1'b0;
    end else begin
      core_reset_retimed_n <= 1'b1;
      ingress_rst_n <= core_reset_retimed_n;
      delay_rst_n <= {12{core_reset_retimed_n}};
      tile_rst_n <= {12{core_reset_retimed_n}};
      combiner_rst_n <= core_reset_retimed_n;
      control_rst_n <= core_reset_retimed_n;
    end
  end

  // APB SIDE
  logic        request;
  logic [9:0]  hold_word;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic [3:0]  hold_strobe;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  dbf_apb_regs u_apb_regs (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .pstrb          (pstrb),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .request        (request),
    .hold_word      (hold_word),
    .hold_write     (hold_write),
    .hold_wdata     (hold_wdata),
    .hold_strobe    (hold_strobe),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .core_rst_n     (control_rst_n)
  );

  // CORE SIDE
  logic        access_start;
  logic [9:0]  access_word;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [3:0]  access_strobe;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;

  dbf_bridge_core u_bridge_core (
    .clk            (clk),
    .rst_n          (control_rst_n),
    .request        (request),
    .hold_word      (hold_word),
    .hold_write     (hold_write),
    .hold_wdata     (hold_wdata),
    .hold_strobe    (hold_strobe),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .access_start   (access_start),
    .access_word    (access_word),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .access_strobe  (access_strobe),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  logic       cfg_request;
  logic       cfg_request_write;
  logic [3:0] cfg_request_tile;
  logic [3:0] cfg_request_address;
  logic [9:0] cfg_request_wdata;
  logic       cfg_read_done;
  logic [9:0] cfg_read_data;

  dbf_core_regs u_core_regs (
    .clk                 (clk),
    .rst_n               (control_rst_n),
    .scan_en             (scan_en),
    .sym_strobe          (sym_strobe),
    .clip                (clip),
    .access_start        (access_start),
    .access_word         (access_word),
    .access_write        (access_write),
    .access_wdata        (access_wdata),
    .access_strobe       (access_strobe),
    .access_done         (access_done),
    .access_rdata        (access_rdata),
    .access_error        (access_error),
    .cfg_request         (cfg_request),
    .cfg_request_write   (cfg_request_write),
    .cfg_request_tile    (cfg_request_tile),
    .cfg_request_address (cfg_request_address),
    .cfg_request_wdata   (cfg_request_wdata),
    .cfg_read_done       (cfg_read_done),
    .cfg_read_data       (cfg_read_data),
    .delay_shadow        (delay_shadow),
    .shift_shadow        (shift_shadow),
    .swap_pulse          (swap_pulse)
  );

  dbf_config_bus u_config_bus (
    .clk             (clk),
    .rst_n           (control_rst_n),
    .request         (cfg_request),
    .request_write   (cfg_request_write),
    .request_tile    (cfg_request_tile),
    .request_address (cfg_request_address),
    .request_wdata   (cfg_request_wdata),
    .read_done       (cfg_read_done),
    .read_data       (cfg_read_data),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata)
  );

endmodule
