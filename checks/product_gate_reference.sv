module product_gate_reference
  import dbf_pkg::*;
#(
  parameter bit SAMPLE_OPERAND = 1'b0,
  parameter bit NEGATE = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   load,
  input  logic [CODE_WIDTH-1:0]  code,
  input  logic [STATE_WIDTH-1:0] operand,
  input  logic [STATE_WIDTH-1:0] addend_in,
  output logic [STATE_WIDTH-1:0] result
);

  logic [BOOTH_WIDTH-1:0] booth;

  dbf_stage_coefficient #(.NEGATE(NEGATE)) coefficient (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .load    (load),
    .code    (code),
    .booth   (booth)
  );

  dbf_section #(.SAMPLE_OPERAND(SAMPLE_OPERAND)) section (
    .clk         (clk),
    .rst_n       (rst_n),
    .coefficient (booth),
    .operand     (operand),
    .addend_in   (addend_in),
    .result      (result)
  );

endmodule
