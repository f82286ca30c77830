// Look-ahead Thiran all-pass of one beam, two samples per cycle.
module dbf_allpass
  import dbf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [2*SAMPLE_WIDTH-1:0] in_pair,       // older sample low
  input  logic                      in_valid,
  input  logic                      in_swap,
  input  logic [CODE_WIDTH-1:0]     shadow_a,
  input  logic [CODE_WIDTH-1:0]     shadow_a2,
  input  logic [CODE_WIDTH-1:0]     shadow_a4,
  output logic [2*OUTPUT_WIDTH-1:0] out_pair,      // older sample low
  output logic                      out_valid,
  output logic                      out_swap
);

  localparam int GUARD_BITS = STATE_WIDTH - SAMPLE_WIDTH - 2;
  localparam logic [OUTPUT_WIDTH-1:0] OUTPUT_MAX = {1'b0, {(OUTPUT_WIDTH-1){1'b1}}};
  localparam logic [OUTPUT_WIDTH-1:0] OUTPUT_MIN = {1'b1, {(OUTPUT_WIDTH-1){1'b0}}};

  function automatic logic [STATE_WIDTH-1:0] to_state(input logic [SAMPLE_WIDTH-1:0] sample);
    return {{GUARD_BITS{sample[SAMPLE_WIDTH-1]}}, sample, 2'b00};
  endfunction

  function automatic logic [OUTPUT_WIDTH-1:0] saturate_output(input logic [STATE_WIDTH-1:0] value);
    logic [STATE_WIDTH-OUTPUT_WIDTH:0] top;
    top = value[STATE_WIDTH-1:OUTPUT_WIDTH-1];
    if (!top[STATE_WIDTH-OUTPUT_WIDTH] && (|top)) begin
      return OUTPUT_MAX;
    end else if (top[STATE_WIDTH-OUTPUT_WIDTH] && !(&top)) begin
      return OUTPUT_MIN;
    end
    return value[OUTPUT_WIDTH-1:0];
  endfunction

  // INPUT REGISTER
  logic [SAMPLE_WIDTH-1:0] x_even;
  logic [SAMPLE_WIDTH-1:0] x_odd;
  logic [SAMPLE_WIDTH-1:0] x_last;                 // odd sample of the previous pair

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_even <= '0;
      x_odd <= '0;
      x_last <= '0;
    end else begin
      x_even <= in_pair[SAMPLE_WIDTH-1:0];
      x_odd <= in_pair[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
      x_last <= x_odd;
    end
  end

  // VALID AND SWAP FLAGS
  // Bit k of a stage vector is captured k edges after the input register.
  logic [2:0] valid_history;                       // pairs p, p-1 and p-2
  logic [7:1] valid_stage;
  logic [7:0] swap_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_history <= '0;
      valid_stage <= '0;
      swap_stage <= '0;
    end else begin
      valid_history <= {valid_history[1:0], in_valid};
      valid_stage <= {valid_stage[6:1], &valid_history};
      swap_stage <= {swap_stage[6:0], in_swap};
    end
  end

  // ACTIVE COEFFICIENTS
  // Each stage loads on the edge that brings the flagged pair's operands to its multiplier,
  // so that every product switches with the sample it is computed for.
  logic [BOOTH_WIDTH-1:0] booth_u;
  logic [BOOTH_WIDTH-1:0] booth_v;
  logic [BOOTH_WIDTH-1:0] booth_w;
  logic [BOOTH_WIDTH-1:0] booth_y;
  logic                   product_clk_u;
  logic                   product_clk_v;
  logic                   product_clk_w;

  dbf_stage_coefficient #(.NEGATE(1'b0), .PRODUCT_GATE(1'b1)) coefficient_u (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load        (in_swap),
    .code        (shadow_a),
    .booth       (booth_u),
    .product_clk (product_clk_u)
  );

  dbf_stage_coefficient #(.NEGATE(1'b1), .PRODUCT_GATE(1'b1)) coefficient_v (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load        (swap_stage[1]),
    .code        (shadow_a),
    .booth       (booth_v),
    .product_clk (product_clk_v)
  );

  dbf_stage_coefficient #(.NEGATE(1'b0), .PRODUCT_GATE(1'b1)) coefficient_w (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load        (swap_stage[3]),
    .code        (shadow_a2),
    .booth       (booth_w),
    .product_clk (product_clk_w)
  );

  // The recursion's product registers stay on the free clock, so that both registers of its
  // two-cycle loop hang on one clock path.
  dbf_stage_coefficient #(.NEGATE(1'b0)) coefficient_y (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load        (swap_stage[4]),
    .code        (shadow_a4),
    .booth       (booth_y),
    .product_clk ()
  );

  // SECTION U
  logic [STATE_WIDTH-1:0] u_even;
  logic [STATE_WIDTH-1:0] u_odd;

  dbf_section #(.SAMPLE_OPERAND(1'b1)) section_u_even (
    .clk         (clk),
    .product_clk (product_clk_u),
    .rst_n       (rst_n),
    .coefficient (booth_u),
    .operand     (to_state(x_even)),
    .addend_in   (to_state(x_last)),
    .result      (u_even)
  );

  dbf_section #(.SAMPLE_OPERAND(1'b1)) section_u_odd (
    .clk         (clk),
    .product_clk (product_clk_u),
    .rst_n       (rst_n),
    .coefficient (booth_u),
    .operand     (to_state(x_odd)),
    .addend_in   (to_state(x_even)),
    .result      (u_odd)
  );

  // SECTION V
  logic [STATE_WIDTH-1:0] u_last;                  // odd u of the previous pair
  logic [STATE_WIDTH-1:0] v_even;
  logic [STATE_WIDTH-1:0] v_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_last <= '0;
    end else begin
      u_last <= u_odd;
    end
  end

  dbf_section section_v_even (
    .clk         (clk),
    .product_clk (product_clk_v),
    .rst_n       (rst_n),
    .coefficient (booth_v),
    .operand     (u_last),
    .addend_in   (u_even),
    .result      (v_even)
  );

  dbf_section section_v_odd (
    .clk         (clk),
    .product_clk (product_clk_v),
    .rst_n       (rst_n),
    .coefficient (booth_v),
    .operand     (u_even),
    .addend_in   (u_odd),
    .result      (v_odd)
  );

  // SECTION W
  logic [STATE_WIDTH-1:0] v_last_even;             // v of the previous pair
  logic [STATE_WIDTH-1:0] v_last_odd;
  logic [STATE_WIDTH-1:0] w_even;
  logic [STATE_WIDTH-1:0] w_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_last_even <= '0;
      v_last_odd <= '0;
    end else begin
      v_last_even <= v_even;
      v_last_odd <= v_odd;
    end
  end

  dbf_section section_w_even (
    .clk         (clk),
    .product_clk (product_clk_w),
    .rst_n       (rst_n),
    .coefficient (booth_w),
    .operand     (v_last_even),
    .addend_in   (v_even),
    .result      (w_even)
  );

  dbf_section section_w_odd (
    .clk         (clk),
    .product_clk (product_clk_w),
    .rst_n       (rst_n),
    .coefficient (booth_w),
    .operand     (v_last_odd),
    .addend_in   (v_odd),
    .result      (w_odd)
  );

  // RECURSION
  logic [STATE_WIDTH-1:0] y_even;
  logic [STATE_WIDTH-1:0] y_odd;

  dbf_recursion recursion_even (
    .clk         (clk),
    .rst_n       (rst_n),
    .coefficient (booth_y),
    .w           (w_even),
    .y           (y_even)
  );

  dbf_recursion recursion_odd (
    .clk         (clk),
    .rst_n       (rst_n),
    .coefficient (booth_y),
    .w           (w_odd),
    .y           (y_odd)
  );

  // OUTPUT REGISTER
  logic [OUTPUT_WIDTH-1:0] out_even;
  logic [OUTPUT_WIDTH-1:0] out_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_even <= '0;
      out_odd <= '0;
      out_valid <= 1'b0;
      out_swap <= 1'b0;
    end else begin
      out_even <= saturate_output(y_even);
      out_odd <= saturate_output(y_odd);
      out_valid <= valid_stage[7];
      out_swap <= swap_stage[7];
    end
  end

  assign out_pair = {out_odd, out_even};

endmodule
