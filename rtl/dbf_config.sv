// Shadow coefficient registers of the tile and their configuration bus.
module dbf_config
  import dbf_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   cfg_valid,
  input  logic                                   cfg_write,
  input  logic [3:0]                             cfg_addr,      // beam in 3:2, coefficient in 1:0
  input  logic [CODE_WIDTH-1:0]                  cfg_wdata,
  output logic [CODE_WIDTH-1:0]                  cfg_rdata,
  output logic [NUM_BEAMS-1:0][CODE_WIDTH-1:0]   shadow_a,
  output logic [NUM_BEAMS-1:0][CODE_WIDTH-1:0]   shadow_a2,
  output logic [NUM_BEAMS-1:0][CODE_WIDTH-1:0]   shadow_a4
);

  localparam int COEFFICIENTS = 3;                // a, a2, a4; code 3 is not a register
  localparam int REGISTERS = COEFFICIENTS * NUM_BEAMS;

  // SHADOW REGISTERS
  logic [REGISTERS-1:0][CODE_WIDTH-1:0] read_term;

  for (genvar beam = 0; beam < NUM_BEAMS; beam++) begin : gen_beam
    logic [COEFFICIENTS-1:0][CODE_WIDTH-1:0] codes;

    for (genvar coefficient = 0; coefficient < COEFFICIENTS; coefficient++) begin : gen_coefficient
      logic selected;
      logic write_enable;
      logic gated_clk;
      logic [CODE_WIDTH-1:0] code;

      assign selected = (cfg_addr == 4'(4 * beam + coefficient));
      assign write_enable = cfg_valid & cfg_write & selected;
      assign read_term[COEFFICIENTS*beam+coefficient] = selected ? code : '0;
      assign codes[coefficient] = code;

      dbf_clock_gate gate (
        .clk         (clk),
        .enable      (write_enable | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          code <= '0;
        end else begin
          code <= cfg_wdata;
        end
      end
    end

    assign shadow_a[beam] = codes[0];
    assign shadow_a2[beam] = codes[1];
    assign shadow_a4[beam] = codes[2];
  end

  // READ DATA
  logic [CODE_WIDTH-1:0] read_code;

  always_comb begin
    read_code = '0;
    for (int index = 0; index < REGISTERS; index++) begin
      read_code = read_code | read_term[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (cfg_valid && !cfg_write) begin
      cfg_rdata <= read_code;
    end
  end

endmodule
