// Scan shift test of the stitched chains of a routed netlist, tile or top.
`timescale 1ns / 1ps

module dbf_scan_shift_tb;

`ifdef SCAN_SHIFT_TOP
  localparam int CHAINS = 16;
  localparam int APB_CHAIN = 15;
`else
  localparam int CHAINS = 4;
  localparam int APB_CHAIN = -1;
`endif

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  function automatic int plusarg(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value)) return value;
    if (fallback < 0) $fatal(1, "scan shift: +%s is required", name);
    return fallback;
  endfunction

  int window = plusarg("window", -1);    // no shorter than the longest chain
  int pattern = plusarg("pattern", -1);  // random bits for each chain
  int seed = plusarg("seed", 1);
  int finished = 0;

  // CLOCKS
  // Both shift at 10 ns. The APB clock is a quarter period late, since the two are unrelated.
  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 pclk = ~pclk;
  end

  // DESIGN
  // Shift mode holds scan enable high and both resets inactive. Functional inputs are zero.
`ifdef SCAN_SHIFT_TOP
`ifdef DBF_TWO_BEAMS
  dbf_b2_top dut (
`else
  dbf_top dut (
`endif
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (1'b1),
    .presetn       (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sym_strobe    (1'b0),
    .ingress_data  ('0),
    .ingress_valid ('0),
    .egress_data   (),
    .egress_valid  (),
    .paddr         ('0),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .pwdata        ('0),
    .pstrb         ('0),
    .pprot         ('0),
    .prdata        (),
    .pready        (),
    .pslverr       ()
  );
`else
`ifdef DBF_TWO_BEAMS
  dbf_b2_tile dut (
`else
  dbf_tile dut (
`endif
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .cfg_valid (1'b0),
    .cfg_write (1'b0),
    .cfg_addr  ('0),
    .cfg_wdata ('0),
    .cfg_rdata (),
    .in_data   ('0),
    .in_valid  ('0),
    .in_swap   ('0),
    .out_data  (),
    .out_valid (),
    .out_swap  ()
  );
`endif

  // CHAINS
  // Each chain gets zeros for one window, a single one, zeros for another window, the random
  // pattern, and zeros again to drain it. The marker gives the length and the level of the
  // flushed zeros gives the polarity. Then every bit from the end of the flush on is compared
  // with the input delayed by that length.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_chain
    wire shift_clock;

    if (chain == APB_CHAIN) begin : gen_apb
      assign shift_clock = pclk;
    end else begin : gen_core
      assign shift_clock = clk;
    end

    initial begin
      bit sent [];
      logic seen [];
      int unsigned state;
      int cycles;
      int marker;
      int stages;
      int compared;
      int mismatches;
      logic level;

      marker = window;
      cycles = marker + 1 + window + pattern + window;
      sent = new[cycles];
      seen = new[cycles];
      state = seed * 32'h9e37_79b9 + chain + 1;
      foreach (sent[cycle]) begin
        if (cycle > marker + window && cycle <= marker + window + pattern) begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          sent[cycle] = state[0];
        end else begin
          sent[cycle] = (cycle == marker);
        end
      end

      // shift
      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(negedge shift_clock);
        seen[cycle] = scan_out[chain];
        scan_in[chain] = sent[cycle];
      end

      // length and polarity
      level = seen[marker];
      stages = -1;
      if (!$isunknown(level)) begin
        for (int cycle = marker + 1; cycle <= marker + window; cycle++) begin
          if (seen[cycle] !== level) begin
            if (seen[cycle] === ~level) stages = cycle - marker;
            break;
          end
        end
      end

      // whole stream
      compared = 0;
      mismatches = 0;
      if (stages > 0) begin
        for (int cycle = marker; cycle < cycles; cycle++) begin
          if (seen[cycle] !== (sent[cycle - stages] ^ level)) mismatches++;
          if (cycle - stages > marker + window && cycle - stages <= marker + window + pattern) compared++;
        end
      end

      $display("SCAN CHAIN %0d STAGES %0d INVERTS %0d COMPARED %0d MISMATCHES %0d",
               chain, stages, (level === 1'b1), compared, mismatches);
      if (stages <= 0 || mismatches != 0) $error("scan chain %0d fails the shift test", chain);
      finished++;
    end
  end

  initial begin
    wait (finished == CHAINS);
    $display("SCAN SHIFT DONE CHAINS %0d CYCLES %0d", CHAINS, 3 * window + pattern + 1);
    $finish;
  end

endmodule
