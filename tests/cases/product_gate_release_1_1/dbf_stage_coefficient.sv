// Release 1.1 stage coefficient, kept as the reference of the product gate proof.
module dbf_stage_coefficient
  import dbf_pkg::*;
#(
  parameter bit NEGATE = 1'b0                     // hold the code of -c
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   load,
  input  logic [CODE_WIDTH-1:0]  code,
  output logic [BOOTH_WIDTH-1:0] booth
);

  localparam int DIGITS = BOOTH_WIDTH / 3;

  // BOOTH CODING
  // Digits are {negative, double, single}. A zero digit never has its negative bit set, and
  // negating a code negates its digits, so -(-512) comes out as +512 without an eleventh bit.
  logic [CODE_WIDTH:0] code_extended;
  logic [BOOTH_WIDTH-1:0] booth_next;

  assign code_extended = {code, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
    logic [2:0] bits;
    logic single;
    logic double;
    logic negative;

    assign bits = code_extended[2*digit+2:2*digit];
    assign single = bits[1] ^ bits[0];
    assign double = (bits == 3'b011) | (bits == 3'b100);
    assign negative = bits[2] & ~(bits[1] & bits[0]);
    assign booth_next[3*digit] = single;
    assign booth_next[3*digit+1] = double;
    assign booth_next[3*digit+2] = (negative ^ NEGATE) & (single | double);
  end

  // REGISTER
  logic gated_clk;

  dbf_clock_gate gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      booth <= '0;
    end else begin
      booth <= booth_next;
    end
  end

endmodule
