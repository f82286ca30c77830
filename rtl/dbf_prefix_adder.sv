// Kogge-Stone parallel-prefix adder of two vectors, modulo 2^WIDTH.
module dbf_prefix_adder #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  output logic [WIDTH-1:0] sum
);

  // The tree resolves the carries into bits 1 to WIDTH-1 only, since the carry out of the top
  // bit is dropped.
  localparam int CARRIES = WIDTH - 1;
  localparam int LEVELS = $clog2(CARRIES);

  // Bit i of level l spans bits i-2^l+1 to i, or 0 to i where that is shorter.
  logic [WIDTH-1:0]               half_sum;
  logic [LEVELS:0][CARRIES-1:0]   group_generate;
  logic [LEVELS-1:0][CARRIES-1:0] group_propagate;

  // BIT GENERATE AND PROPAGATE
  assign half_sum = in_a ^ in_b;
  assign group_generate[0] = in_a[CARRIES-1:0] & in_b[CARRIES-1:0];
  assign group_propagate[0] = half_sum[CARRIES-1:0];

  // PREFIX TREE
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int SPAN = 1 << level;

    for (genvar index = 0; index < CARRIES; index++) begin : gen_bit
      if (index >= SPAN) begin : gen_generate_merge
        assign group_generate[level+1][index] = group_generate[level][index]
                                              | (group_propagate[level][index] & group_generate[level][index-SPAN]);
      end else begin : gen_generate_keep
        assign group_generate[level+1][index] = group_generate[level][index];
      end

      // A group that reaches bit 0 keeps its old propagate, which no later level reads,
      // because its generate is already the carry.
      if (level < LEVELS - 1) begin : gen_propagate
        if (index >= 2 * SPAN) begin : gen_propagate_merge
          assign group_propagate[level+1][index] = group_propagate[level][index] & group_propagate[level][index-SPAN];
        end else begin : gen_propagate_keep
          assign group_propagate[level+1][index] = group_propagate[level][index];
        end
      end
    end
  end

  // SUM
  assign sum = half_sum ^ {group_generate[LEVELS], 1'b0};

endmodule
