// Feed-forward section result = sat(addend + R(coefficient * operand)), one phase, two cycles.
module dbf_section
  import dbf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [BOOTH_WIDTH-1:0] coefficient,    // Booth coded
  input  logic [STATE_WIDTH-1:0] operand,
  input  logic [STATE_WIDTH-1:0] addend_in,
  output logic [STATE_WIDTH-1:0] result
);

  // PRODUCT CYCLE
  logic [PRODUCT_WIDTH-1:0] product_sum_next;
  logic [PRODUCT_WIDTH-1:0] product_carry_next;
  logic [PRODUCT_WIDTH-1:0] product_sum;
  logic [PRODUCT_WIDTH-1:0] product_carry;
  logic [STATE_WIDTH-1:0]   addend;

  dbf_booth_multiplier multiplier (
    .operand       (operand),
    .booth         (coefficient),
    .product_sum   (product_sum_next),
    .product_carry (product_carry_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_sum <= '0;
      product_carry <= '0;
      addend <= '0;
    end else begin
      product_sum <= product_sum_next;
      product_carry <= product_carry_next;
      addend <= addend_in;
    end
  end

  // SUM CYCLE
  logic [STATE_WIDTH-1:0] result_next;

  dbf_section_sum resolve (
    .product_sum   (product_sum),
    .product_carry (product_carry),
    .addend        (addend),
    .result        (result_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= result_next;
    end
  end

endmodule
