// Release 1.1 feed-forward section, kept as the reference of the product gate proof.
module dbf_section
  import dbf_pkg::*;
#(
  parameter bit SAMPLE_OPERAND = 1'b0             // operand and addend are input samples, x times 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [BOOTH_WIDTH-1:0] coefficient,    // Booth coded
  input  logic [STATE_WIDTH-1:0] operand,
  input  logic [STATE_WIDTH-1:0] addend_in,
  output logic [STATE_WIDTH-1:0] result
);

  // Only product bits that can reach the result are registered. Carry bits 0 to 2, 4 and 28 are
  // zero for every operand, so no carry leaves sum bits 0 to 2 and the sum cycle never reads
  // them. A sample operand has two zero fraction bits and five sign bits, which also leaves
  // carry bits 26 and 27 and the addend's two low bits at zero.
  localparam int ADDEND_LOW = SAMPLE_OPERAND ? 2 : 0;
  localparam int CARRY_TOP = SAMPLE_OPERAND ? PRODUCT_WIDTH - 4 : PRODUCT_WIDTH - 2;

  // PRODUCT CYCLE
  logic [PRODUCT_WIDTH-1:0]        product_sum_next;
  logic [PRODUCT_WIDTH-1:0]        product_carry_next;
  logic [PRODUCT_WIDTH-1:3]        product_sum;
  logic [CARRY_TOP:5]              product_carry;
  logic [3:3]                      product_carry_low;
  logic [STATE_WIDTH-1:ADDEND_LOW] addend;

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
      product_carry_low <= '0;
      addend <= '0;
    end else begin
      product_sum <= product_sum_next[PRODUCT_WIDTH-1:3];
      product_carry <= product_carry_next[CARRY_TOP:5];
      product_carry_low <= product_carry_next[3:3];
      addend <= addend_in[STATE_WIDTH-1:ADDEND_LOW];
    end
  end

  // SUM CYCLE
  logic [PRODUCT_WIDTH-1:0] stored_sum;
  logic [PRODUCT_WIDTH-1:0] stored_carry;
  logic [STATE_WIDTH-1:0]   stored_addend;
  logic [STATE_WIDTH-1:0]   result_next;

  assign stored_sum = {product_sum, 3'b000};
  assign stored_carry = {{(PRODUCT_WIDTH-1-CARRY_TOP){1'b0}}, product_carry, 1'b0, product_carry_low, 3'b000};
  assign stored_addend = STATE_WIDTH'(addend) << ADDEND_LOW;

  dbf_section_sum resolve (
    .product_sum   (stored_sum),
    .product_carry (stored_carry),
    .addend        (stored_addend),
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
