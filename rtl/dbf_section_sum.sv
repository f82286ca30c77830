// Resolves a carry-save product with its addend, drops the fraction and saturates to 18 bits.
module dbf_section_sum
  import dbf_pkg::*;
(
  input  logic [PRODUCT_WIDTH-1:0] product_sum,
  input  logic [PRODUCT_WIDTH-1:0] product_carry,
  input  logic [STATE_WIDTH-1:0]   addend,
  output logic [STATE_WIDTH-1:0]   result
);

  localparam int QUOTIENT_WIDTH = PRODUCT_WIDTH - 9;
  localparam logic [STATE_WIDTH-1:0] STATE_MAX = {1'b0, {(STATE_WIDTH-1){1'b1}}};
  localparam logic [STATE_WIDTH-1:0] STATE_MIN = {1'b1, {(STATE_WIDTH-1){1'b0}}};

  // MERGE ADDEND
  logic [PRODUCT_WIDTH-1:0] addend_shifted;
  logic [PRODUCT_WIDTH-1:0] merged_sum;
  logic [PRODUCT_WIDTH-1:0] merged_carry;

  assign addend_shifted = {{(PRODUCT_WIDTH-STATE_WIDTH-9){addend[STATE_WIDTH-1]}}, addend, 9'b0};

  dbf_carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) merge (
    .in_a  (product_sum),
    .in_b  (product_carry),
    .in_c  (addend_shifted),
    .sum   (merged_sum),
    .carry (merged_carry)
  );

  // RESOLVE
  logic [QUOTIENT_WIDTH-1:0] quotient;

  assign quotient = QUOTIENT_WIDTH'((merged_sum + merged_carry) >> 9);

  // SATURATE
  logic above_range;
  logic below_range;

  assign above_range = ~quotient[QUOTIENT_WIDTH-1] & (|quotient[QUOTIENT_WIDTH-2:STATE_WIDTH-1]);
  assign below_range = quotient[QUOTIENT_WIDTH-1] & ~(&quotient[QUOTIENT_WIDTH-2:STATE_WIDTH-1]);

  always_comb begin
    if (above_range) begin
      result = STATE_MAX;
    end else if (below_range) begin
      result = STATE_MIN;
    end else begin
      result = quotient[STATE_WIDTH-1:0];
    end
  end

endmodule
