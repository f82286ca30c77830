// Radix-4 Booth multiplier that leaves the rounded product in carry-save form.
module dbf_booth_multiplier
  import dbf_pkg::*;
(
  input  logic [STATE_WIDTH-1:0]   operand,
  input  logic [BOOTH_WIDTH-1:0]   booth,          // {negative, double, single} per digit
  output logic [PRODUCT_WIDTH-1:0] product_sum,
  output logic [PRODUCT_WIDTH-1:0] product_carry
);

  localparam int DIGITS = BOOTH_WIDTH / 3;
  localparam int ROW_WIDTH = STATE_WIDTH + 1;

  // Each row's sign bit is inverted and the borrow 2^18 * 4^i moved into this constant, which
  // also holds the rounding constant 256. Its bit 8 is cleared here and restored with the last
  // digit's negate bit below.
  localparam logic [PRODUCT_WIDTH-1:0] ROW_CONSTANT = 29'h1AAC_0000;

  // PARTIAL PRODUCTS
  logic [ROW_WIDTH-1:0] operand_single;
  logic [ROW_WIDTH-1:0] operand_double;
  logic [DIGITS-1:0][ROW_WIDTH-1:0] row;
  logic [DIGITS-1:0] negative;

  assign operand_single = {operand[STATE_WIDTH-1], operand};
  assign operand_double = {operand, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_row
    logic [ROW_WIDTH-1:0] selected;

    assign negative[digit] = booth[3*digit+2];
    assign selected = ({ROW_WIDTH{booth[3*digit]}} & operand_single)
                    | ({ROW_WIDTH{booth[3*digit+1]}} & operand_double);
    assign row[digit] = selected ^ {ROW_WIDTH{negative[digit]}};
  end

  // ALIGNED TERMS
  logic [PRODUCT_WIDTH-1:0] term_0;
  logic [PRODUCT_WIDTH-1:0] term_1;
  logic [PRODUCT_WIDTH-1:0] term_2;
  logic [PRODUCT_WIDTH-1:0] term_3;
  logic [PRODUCT_WIDTH-1:0] term_4;
  logic [PRODUCT_WIDTH-1:0] term_5;

  // The negate bit of digit i sits in the free low bits of row i + 1.
  assign term_0 = {10'b0, ~row[0][ROW_WIDTH-1], row[0][ROW_WIDTH-2:0]};
  assign term_1 = {8'b0, ~row[1][ROW_WIDTH-1], row[1][ROW_WIDTH-2:0], 1'b0, negative[0]};
  assign term_2 = {6'b0, ~row[2][ROW_WIDTH-1], row[2][ROW_WIDTH-2:0], 1'b0, negative[1], 2'b0};
  assign term_3 = {4'b0, ~row[3][ROW_WIDTH-1], row[3][ROW_WIDTH-2:0], 1'b0, negative[2], 4'b0};
  assign term_4 = {2'b0, ~row[4][ROW_WIDTH-1], row[4][ROW_WIDTH-2:0], 1'b0, negative[3], 6'b0};
  assign term_5 = ROW_CONSTANT | {19'b0, negative[4], ~negative[4], 8'b0};

  // COMPRESSOR TREE
  logic [PRODUCT_WIDTH-1:0] level_1_sum_low;
  logic [PRODUCT_WIDTH-1:0] level_1_carry_low;
  logic [PRODUCT_WIDTH-1:0] level_1_sum_high;
  logic [PRODUCT_WIDTH-1:0] level_1_carry_high;
  logic [PRODUCT_WIDTH-1:0] level_2_sum;
  logic [PRODUCT_WIDTH-1:0] level_2_carry;

  dbf_carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) compress_1_low (
    .in_a  (term_0),
    .in_b  (term_1),
    .in_c  (term_2),
    .sum   (level_1_sum_low),
    .carry (level_1_carry_low)
  );

  dbf_carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) compress_1_high (
    .in_a  (term_3),
    .in_b  (term_4),
    .in_c  (term_5),
    .sum   (level_1_sum_high),
    .carry (level_1_carry_high)
  );

  dbf_carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) compress_2 (
    .in_a  (level_1_sum_low),
    .in_b  (level_1_carry_low),
    .in_c  (level_1_sum_high),
    .sum   (level_2_sum),
    .carry (level_2_carry)
  );

  dbf_carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) compress_3 (
    .in_a  (level_2_sum),
    .in_b  (level_2_carry),
    .in_c  (level_1_carry_high),
    .sum   (product_sum),
    .carry (product_carry)
  );

endmodule
