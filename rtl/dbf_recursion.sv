// Two-register recursion y = sat(w + R(a4 * y four samples back)) of one phase.
module dbf_recursion
  import dbf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [BOOTH_WIDTH-1:0] coefficient,    // a4, Booth coded
  input  logic [STATE_WIDTH-1:0] w,
  output logic [STATE_WIDTH-1:0] y
);

  // PRODUCT REGISTER
  logic [PRODUCT_WIDTH-1:0] product_sum_next;
  logic [PRODUCT_WIDTH-1:0] product_carry_next;
  logic [PRODUCT_WIDTH-1:0] product_sum;
  logic [PRODUCT_WIDTH-1:0] product_carry;

  dbf_booth_multiplier multiplier (
    .operand       (y),
    .booth         (coefficient),
    .product_sum   (product_sum_next),
    .product_carry (product_carry_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_sum <= '0;
      product_carry <= '0;
    end else begin
      product_sum <= product_sum_next;
      product_carry <= product_carry_next;
    end
  end

  // STATE REGISTER
  logic [STATE_WIDTH-1:0] y_next;

  dbf_section_sum resolve (
    .product_sum   (product_sum),
    .product_carry (product_carry),
    .addend        (w),
    .result        (y_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y <= '0;
    end else begin
      y <= y_next;
    end
  end

endmodule
