// Beam combiner: sum of the twelve tiles per beam and phase, shift, rounding and saturation.
module dbf_combiner
  import dbf_pkg::NUM_BEAMS;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // TILES
  input  logic [11:0][32*NUM_BEAMS-1:0]    tile_data,
  input  logic [11:0][NUM_BEAMS-1:0]       tile_valid,
  input  logic [11:0][NUM_BEAMS-1:0]       tile_swap,

  // SETTINGS
  input  logic [3*NUM_BEAMS-1:0]           shift_shadow,

  // EGRESS
  output logic [32*NUM_BEAMS-1:0]          egress_data,
  output logic [NUM_BEAMS-1:0]             egress_valid,

  // CLIP STATUS
  output logic [NUM_BEAMS-1:0]             clip
);

  localparam int TILES = 12;

  // CAPTURE
  logic [11:0][32*NUM_BEAMS-1:0] capture_data;
  logic [11:0][NUM_BEAMS-1:0]    capture_valid;
  logic [11:0][NUM_BEAMS-1:0]    capture_swap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_data <= '0;
      capture_valid <= '0;
      capture_swap <= '0;
    end else begin
      capture_data <= tile_data;
      capture_valid <= tile_valid;
      capture_swap <= tile_swap;
    end
  end

  for (genvar beam = 0; beam < NUM_BEAMS; beam++) begin : gen_beam
    // FIRST ADDER LEVELS
    // Three sums of four tiles per sample, each over one column pair of both rows (tiles 2g,
    // 2g+1, 2g+6 and 2g+7), so that the four tiles of a sum stand together.
    logic [1:0][2:0][17:0] quarter_sum;
    logic                  quarter_valid;
    logic                  quarter_swap;
    logic [11:0]           beam_valid;
    logic [11:0]           beam_swap;

    for (genvar tile = 0; tile < TILES; tile++) begin : gen_gather
      assign beam_valid[tile] = capture_valid[tile][beam];
      assign beam_swap[tile] = capture_swap[tile][beam];
    end

    // The sums have no reset of their own. They clear from the capture registers within
    // two cycles of the reset, which keeps the reset gate off the adder paths.
    always_ff @(posedge clk) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int group = 0; group < 3; group++) begin
          quarter_sum[phase][group] <= 18'(signed'(capture_data[2*group][32*beam+16*phase +: 16]))
                                     + 18'(signed'(capture_data[2*group+1][32*beam+16*phase +: 16]))
                                     + 18'(signed'(capture_data[2*group+6][32*beam+16*phase +: 16]))
                                     + 18'(signed'(capture_data[2*group+7][32*beam+16*phase +: 16]));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        quarter_valid <= 1'b0;
        quarter_swap <= 1'b0;
      end else begin
        quarter_valid <= &beam_valid;
        quarter_swap <= |beam_swap;
      end
    end

    // SECOND ADDER LEVELS
    // The total is written as one 3:2 row and a prefix adder, because synthesis made two 3:2
    // levels and a slow carry network of the plain three-input sum.
    logic [1:0][19:0] total_next;
    logic [1:0][19:0] total_sum;
    logic             total_valid;

    for (genvar phase = 0; phase < 2; phase++) begin : gen_total
      logic [2:0][19:0] quarter_extended;
      logic [19:0]      partial_sum;
      logic [19:0]      partial_carry;

      for (genvar group = 0; group < 3; group++) begin : gen_extend
        assign quarter_extended[group] = 20'(signed'(quarter_sum[phase][group]));
      end

      dbf_carry_save_adder #(.WIDTH(20)) compress (
        .in_a  (quarter_extended[0]),
        .in_b  (quarter_extended[1]),
        .in_c  (quarter_extended[2]),
        .sum   (partial_sum),
        .carry (partial_carry)
      );

      dbf_prefix_adder #(.WIDTH(20)) resolve (
        .in_a (partial_sum),
        .in_b (partial_carry),
        .sum  (total_next[phase])
      );
    end

    always_ff @(posedge clk) begin
      total_sum <= total_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        total_valid <= 1'b0;
      end else begin
        total_valid <= quarter_valid;
      end
    end

    // ACTIVE SHIFT
    // The flagged pair moves into the total register on this edge, so the new shift
    // applies from its shift cycle on.
    logic [2:0] shift_active;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shift_active <= '0;
      end else if (quarter_swap) begin
        shift_active <= shift_shadow[3*beam +: 3];
      end
    end

    // SHIFT, ROUNDING AND SATURATION
    logic [1:0][15:0] shifted;
    logic             shifted_valid;
    logic [1:0][15:0] shifted_next;

    always_comb begin
      for (int phase = 0; phase < 2; phase++) begin
        logic signed [20:0] rounded;
        logic signed [20:0] scaled;
        rounded = 21'(signed'(total_sum[phase]));
        if (shift_active != 3'd0) begin
          rounded = rounded + (21'sd1 <<< (shift_active - 3'd1));
        end
        scaled = rounded >>> shift_active;
        if (scaled > 21'sd32767) begin
          shifted_next[phase] = 16'h7FFF;
        end else if (scaled < -21'sd32768) begin
          shifted_next[phase] = 16'h8000;
        end else begin
          shifted_next[phase] = scaled[15:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      shifted <= shifted_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shifted_valid <= 1'b0;
      end else begin
        shifted_valid <= total_valid;
      end
    end

    // CLIP DETECTION
    // The sum is compared with the limits of the active shift, ahead of the rounding adder:
    // S + h overflows the egress word after the shift exactly when S is at or above
    // 2^(15+s) - h or below -2^(15+s) - h. This keeps the clip bit off the adder path. The
    // compare is registered beside the shifted pair, without a reset as the pair has none,
    // and a clip counts only with the pair's valid.
    logic signed [20:0] upper_limit;
    logic signed [20:0] lower_limit;
    logic [1:0]         saturated;
    logic [1:0]         saturated_pair;

    always_comb begin
      case (shift_active)
        3'd0: begin
          upper_limit = 21'sd32768;
          lower_limit = -21'sd32768;
        end
        3'd1: begin
          upper_limit = 21'sd65535;
          lower_limit = -21'sd65537;
        end
        3'd2: begin
          upper_limit = 21'sd131070;
          lower_limit = -21'sd131074;
        end
        3'd3: begin
          upper_limit = 21'sd262140;
          lower_limit = -21'sd262148;
        end
        default: begin
          upper_limit = 21'sd524280;
          lower_limit = -21'sd524296;
        end
      endcase
      for (int phase = 0; phase < 2; phase++) begin
        saturated[phase] = (21'(signed'(total_sum[phase])) >= upper_limit) | (21'(signed'(total_sum[phase])) < lower_limit);
      end
    end

    always_ff @(posedge clk) begin
      saturated_pair <= saturated;
    end

    assign clip[beam] = shifted_valid & (|saturated_pair);

    // EGRESS
    logic [31:0] beam_egress_data;
    logic        beam_egress_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beam_egress_data <= '0;
        beam_egress_valid <= 1'b0;
      end else begin
        beam_egress_data <= shifted_valid ? shifted : 32'd0;
        beam_egress_valid <= shifted_valid;
      end
    end

    assign egress_data[32*beam +: 32] = beam_egress_data;
    assign egress_valid[beam] = beam_egress_valid;
  end

endmodule
