module product_gate_miter
  import dbf_pkg::*;
#(
  parameter bit SAMPLE_OPERAND = 1'b0,
  parameter bit NEGATE = 1'b0,
  parameter int START_RESET_EDGES = 1  // edges of the start-up reset, from 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   load,
  input  logic [CODE_WIDTH-1:0]  code,
  input  logic [STATE_WIDTH-1:0] operand,
  input  logic [STATE_WIDTH-1:0] addend_in
);

  // RELEASE 1.1
  logic [STATE_WIDTH-1:0] reference_result;

  product_gate_reference reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (load),
    .code      (code),
    .operand   (operand),
    .addend_in (addend_in),
    .result    (reference_result)
  );

  // RELEASE 2.0
  logic [BOOTH_WIDTH-1:0] booth;
  logic                   product_clk;
  logic [STATE_WIDTH-1:0] result;

  dbf_stage_coefficient #(.NEGATE(NEGATE), .PRODUCT_GATE(1'b1)) coefficient (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .load        (load),
    .code        (code),
    .booth       (booth),
    .product_clk (product_clk)
  );

  dbf_section #(.SAMPLE_OPERAND(SAMPLE_OPERAND)) section (
    .clk         (clk),
    .product_clk (product_clk),
    .rst_n       (rst_n),
    .coefficient (booth),
    .operand     (operand),
    .addend_in   (addend_in),
    .result      (result)
  );

  // START-UP RESET
  // The clock is a free input, so every waveform of it is covered, the regular one included.
  // Reset is held at the first START_RESET_EDGES edges and free from then on. The results
  // are compared from the first edge.
  int unsigned edges = 0;

  always_ff @(posedge clk) begin
    if (edges < START_RESET_EDGES) begin
      edges <= edges + 1;
    end
  end

  always_comb begin
    if (edges < START_RESET_EDGES) begin
      assume (!rst_n);
    end
  end

  // EQUAL RESULTS
  always_comb begin
    if (edges != 0) begin
      result_equal: assert (result == reference_result);
    end
  end

endmodule
