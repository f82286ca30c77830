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
  // Carry bits 0 to 2, 4 and 28 of the multiplier are zero for every operand, so no carry
  // leaves sum bits 0 to 2 and the state sum never reads them. Neither is registered.
  logic [PRODUCT_WIDTH-1:0] product_sum_next;
  logic [PRODUCT_WIDTH-1:0] product_carry_next;
  logic [PRODUCT_WIDTH-1:3] product_sum;
  logic [PRODUCT_WIDTH-2:5] product_carry;
  logic [3:3]               product_carry_low;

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
      product_carry_low <= '0;
    end else begin
      product_sum <= product_sum_next[PRODUCT_WIDTH-1:3];
      product_carry <= product_carry_next[PRODUCT_WIDTH-2:5];
      product_carry_low <= product_carry_next[3:3];
    end
  end

  // STATE REGISTER
  logic [PRODUCT_WIDTH-1:0] stored_sum;
  logic [PRODUCT_WIDTH-1:0] stored_carry;
  logic [STATE_WIDTH-1:0]   y_next;

  assign stored_sum = {product_sum, 3'b000};
  assign stored_carry = {1'b0, product_carry, 1'b0, product_carry_low, 3'b000};

  dbf_section_sum resolve (
    .product_sum   (stored_sum),
    .product_carry (stored_carry),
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
