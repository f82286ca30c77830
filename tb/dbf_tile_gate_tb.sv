// Tile testbench for coefficient swaps to and from zero and resets in traffic.
`timescale 1ns/1ps

module dbf_tile_gate_tb;
  import dbf_pkg::*;
  import dbf_model_pkg::round_product;
  import dbf_model_pkg::saturate;

  localparam int EPISODES = 96;
  localparam int MIN_PAIRS_PER_BEAM = 1250;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int LATENCY = 8;                      // input register to output register
  localparam int SETTLE = 7;                       // edges after a swap that still read the shadows
  localparam int MAX_REPORTS = 10;
  localparam int FIELDS = 3;                       // a, a2, a4
  localparam int RING = 16;

  // CLOCK
  real clk_period_ns = 0.714;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.714;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // DEVICE
  logic                                rst_n = 1'b0;
  logic [2*SAMPLE_WIDTH*NUM_BEAMS-1:0] in_data = '0;
  logic [NUM_BEAMS-1:0]                in_valid = '0;
  logic [NUM_BEAMS-1:0]                in_swap = '0;
  logic                                cfg_valid = 1'b0;
  logic                                cfg_write = 1'b0;
  logic [3:0]                          cfg_addr = '0;
  logic [CODE_WIDTH-1:0]               cfg_wdata = '0;
  logic [CODE_WIDTH-1:0]               cfg_rdata;
  logic [2*OUTPUT_WIDTH*NUM_BEAMS-1:0] out_data;
  logic [NUM_BEAMS-1:0]                out_valid;
  logic [NUM_BEAMS-1:0]                out_swap;
  logic [3:0]                          scan_out;

`ifdef DBF_TWO_BEAMS
  dbf_b2_tile dut (
`else
  dbf_tile dut (
`endif
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_swap   (in_swap),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_swap  (out_swap),
    .scan_en   (1'b0),
    .scan_in   (4'b0000),
    .scan_out  (scan_out)
  );

  // RANDOM NUMBERS
  // A private generator keeps every simulator on the same sequence for a seed.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // BOOTH CLASSES OF CODES
  // Digit i of code c is -2 c[2i+1] + c[2i] + c[2i-1], the recoding of the stage registers.
  int double_codes[$];                             // every digit 0 or +-2
  int single_codes[$];                             // every digit 0 or +-1
  int full_single_codes[$];                        // every digit +-1
  int mixed_codes[$];                              // singles and doubles

  function automatic int booth_digit(int code, int index);
    logic [10:0] extended;
    extended = {10'(code), 1'b0};
    return -2 * int'(extended[2*index+2]) + int'(extended[2*index+1]) + int'(extended[2*index]);
  endfunction

  task automatic sort_codes();
    int singles;
    int doubles;
    int digit;
    for (int code = -511; code <= 511; code++) begin
      singles = 0;
      doubles = 0;
      for (int index = 0; index < 5; index++) begin
        digit = booth_digit(code, index);
        if (digit == 1 || digit == -1)
          singles++;
        if (digit == 2 || digit == -2)
          doubles++;
      end
      if (singles == 0 && doubles > 0)
        double_codes.push_back(code);
      if (doubles == 0 && singles > 0)
        single_codes.push_back(code);
      if (singles == 5)
        full_single_codes.push_back(code);
      if (singles > 0 && doubles > 0)
        mixed_codes.push_back(code);
    end
  endtask

  function automatic int pick_from(ref int codes[$], input bit signed_field);
    int code;
    do
      code = codes[pick(0, codes.size() - 1)];
    while (!signed_field && code < 0);
    return code;
  endfunction

  // Classes 0 to 4 put one digit at +-1 and the rest at zero. Classes 9 to 16 take 2 times a
  // power of four, positive and then negative. The negative one has one digit at -2 and the rest
  // at zero, so the u stage sees that digit for a negative a and the v stage, which holds -a,
  // for a positive one. Unsigned fields take both as positive.
  localparam int CLASSES = 17;

  function automatic int class_code(int kind, bit signed_field);
    int code;
    case (kind)
      0, 1, 2, 3, 4: begin
        code = 1 << (2 * kind);
        if (signed_field && (next_random() & 1) != 0)
          code = -code;
      end
      9, 10, 11, 12: code = 2 << (2 * (kind - 9));
      13, 14, 15, 16: begin
        code = 2 << (2 * (kind - 13));
        if (signed_field)
          code = -code;
      end
      5: code = pick_from(double_codes, signed_field);
      6: code = pick_from(single_codes, signed_field);
      7: code = pick_from(full_single_codes, signed_field);
      default: code = pick_from(mixed_codes, signed_field);
    endcase
    return code;
  endfunction

  // REFERENCE
  int shadow[NUM_BEAMS][FIELDS];
  int active[NUM_BEAMS][FIELDS];
  int x_previous[NUM_BEAMS];
  int u_previous[NUM_BEAMS];
  int v_history[NUM_BEAMS][2];
  int y_history[NUM_BEAMS][4];
  bit valid_history[NUM_BEAMS][2];
  logic [CODE_WIDTH-1:0] read_expected;

  logic [2*OUTPUT_WIDTH-1:0] expect_data[RING][NUM_BEAMS];
  bit expect_valid[RING][NUM_BEAMS];
  bit expect_swap[RING][NUM_BEAMS];
  bit checking = 1'b0;

  function automatic int sign_extend_sample(logic [SAMPLE_WIDTH-1:0] sample);
    return int'(signed'(sample));
  endfunction

  function automatic void clear_reference(int edge_number);
    for (int beam = 0; beam < NUM_BEAMS; beam++) begin
      for (int field = 0; field < FIELDS; field++) begin
        shadow[beam][field] = 0;
        active[beam][field] = 0;
      end
      x_previous[beam] = 0;
      u_previous[beam] = 0;
      v_history[beam] = '{0, 0};
      y_history[beam] = '{0, 0, 0, 0};
      valid_history[beam] = '{1'b0, 1'b0};
    end
    read_expected = '0;
    for (int offset = 0; offset <= LATENCY; offset++) begin
      for (int beam = 0; beam < NUM_BEAMS; beam++) begin
        expect_data[(edge_number + offset) % RING][beam] = '0;
        expect_valid[(edge_number + offset) % RING][beam] = 1'b0;
        expect_swap[(edge_number + offset) % RING][beam] = 1'b0;
      end
    end
  endfunction

  function automatic logic [OUTPUT_WIDTH-1:0] filter_sample(int beam, int sample);
    int big_x;
    int u;
    int v;
    int w;
    int y;
    int a;
    a = active[beam][0];
    big_x = 4 * sample;
    u = saturate(longint'(x_previous[beam]) + round_product(a, big_x), STATE_WIDTH);
    v = saturate(longint'(u) + round_product(-a, u_previous[beam]), STATE_WIDTH);
    w = saturate(longint'(v) + round_product(active[beam][1], v_history[beam][1]), STATE_WIDTH);
    y = saturate(longint'(w) + round_product(active[beam][2], y_history[beam][3]), STATE_WIDTH);
    x_previous[beam] = big_x;
    u_previous[beam] = u;
    v_history[beam][1] = v_history[beam][0];
    v_history[beam][0] = v;
    for (int k = 3; k > 0; k--)
      y_history[beam][k] = y_history[beam][k-1];
    y_history[beam][0] = y;
    return OUTPUT_WIDTH'(saturate(longint'(y), OUTPUT_WIDTH));
  endfunction

  // Every product of the flagged pair and later uses the new codes, so the
  // reference takes the shadows before the pair's first sample.
  function automatic void capture_pair(int edge_number, int beam, logic [2*SAMPLE_WIDTH-1:0] pair, bit valid, bit swap);
    logic [OUTPUT_WIDTH-1:0] older;
    logic [OUTPUT_WIDTH-1:0] newer;
    int slot;
    if (swap)
      for (int field = 0; field < FIELDS; field++)
        active[beam][field] = shadow[beam][field];
    older = filter_sample(beam, sign_extend_sample(pair[SAMPLE_WIDTH-1:0]));
    newer = filter_sample(beam, sign_extend_sample(pair[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH]));
    slot = (edge_number + LATENCY) % RING;
    expect_data[slot][beam] = {newer, older};
    expect_valid[slot][beam] = valid && valid_history[beam][0] && valid_history[beam][1];
    expect_swap[slot][beam] = swap;
    valid_history[beam][1] = valid_history[beam][0];
    valid_history[beam][0] = valid;
  endfunction

  // EDGE BOOKKEEPING
  int edge_count = 0;
  int errors = 0;
  int pairs_checked = 0;
  int swaps_done = 0;
  int resets_done = 0;

  logic                                applied_rst_n;
  logic [2*SAMPLE_WIDTH*NUM_BEAMS-1:0] applied_data;
  logic [NUM_BEAMS-1:0]                applied_valid;
  logic [NUM_BEAMS-1:0]                applied_swap;
  logic                                applied_cfg_valid;
  logic                                applied_cfg_write;
  logic [3:0]                          applied_cfg_addr;
  logic [CODE_WIDTH-1:0]               applied_cfg_wdata;

  function automatic void report(string text);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("mismatch at edge %0d: %s", edge_count, text);
  endfunction

  function automatic void check_outputs();
    int slot;
    logic [2*OUTPUT_WIDTH-1:0] pair;
    slot = edge_count % RING;
    for (int beam = 0; beam < NUM_BEAMS; beam++) begin
      pair = out_data[2*OUTPUT_WIDTH*beam +: 2*OUTPUT_WIDTH];
      if (pair !== expect_data[slot][beam])
        report($sformatf("beam %0d data %h, expected %h", beam, pair, expect_data[slot][beam]));
      if (out_valid[beam] !== expect_valid[slot][beam])
        report($sformatf("beam %0d valid %b, expected %b", beam, out_valid[beam], expect_valid[slot][beam]));
      if (out_swap[beam] !== expect_swap[slot][beam])
        report($sformatf("beam %0d swap %b, expected %b", beam, out_swap[beam], expect_swap[slot][beam]));
      if (expect_valid[slot][beam])
        pairs_checked++;
    end
    if (cfg_rdata !== read_expected)
      report($sformatf("read data %h, expected %h", cfg_rdata, read_expected));
  endfunction

  // Reference step for the edge that has just captured the applied inputs. It runs
  // ahead of the check, because a reset or a read acts on the outputs of its own edge.
  function automatic void advance_reference();
    int beam;
    int field;
    if (!applied_rst_n) begin
      clear_reference(edge_count);
      checking = 1'b1;
      return;
    end
    for (int index = 0; index < NUM_BEAMS; index++)
      capture_pair(edge_count, index, applied_data[2*SAMPLE_WIDTH*index +: 2*SAMPLE_WIDTH],
                   applied_valid[index], applied_swap[index]);
    if (applied_cfg_valid) begin
      beam = int'(applied_cfg_addr[3:2]);
      field = int'(applied_cfg_addr[1:0]);
      if (applied_cfg_write) begin
        if (field < FIELDS && beam < NUM_BEAMS)
          shadow[beam][field] = int'(signed'(applied_cfg_wdata));
      end else begin
        read_expected = (field < FIELDS && beam < NUM_BEAMS) ? CODE_WIDTH'(shadow[beam][field]) : '0;
      end
    end
  endfunction

  // STIMULUS
  logic                 next_rst_n = 1'b0;
  logic [NUM_BEAMS-1:0] next_swap = '0;
  logic                 next_cfg_valid = 1'b0;
  logic                 next_cfg_write = 1'b0;
  logic [3:0]           next_cfg_addr = '0;
  logic [CODE_WIDTH-1:0] next_cfg_wdata = '0;
  bit                   extreme_data = 1'b0;

  function automatic logic [SAMPLE_WIDTH-1:0] random_sample();
    if (extreme_data)
      return ((next_random() & 1) != 0) ? 12'h7FF : 12'h800;
    return SAMPLE_WIDTH'(next_random());
  endfunction

  // Drives one cycle from the falling edge, then checks and models the rising edge.
  task automatic tick();
    for (int beam = 0; beam < NUM_BEAMS; beam++) begin
      in_data[2*SAMPLE_WIDTH*beam +: 2*SAMPLE_WIDTH] = {random_sample(), random_sample()};
      in_valid[beam] = (next_random() % 16) != 0;
    end
    rst_n = next_rst_n;
    in_swap = next_swap;
    cfg_valid = next_cfg_valid;
    cfg_write = next_cfg_write;
    cfg_addr = next_cfg_addr;
    cfg_wdata = next_cfg_wdata;
    applied_rst_n = rst_n;
    applied_data = in_data;
    applied_valid = in_valid;
    applied_swap = in_swap;
    applied_cfg_valid = cfg_valid;
    applied_cfg_write = cfg_write;
    applied_cfg_addr = cfg_addr;
    applied_cfg_wdata = cfg_wdata;
    next_swap = '0;
    next_cfg_valid = 1'b0;
    next_cfg_write = 1'b0;

    @(negedge clk);
    edge_count++;
    advance_reference();
    if (checking)
      check_outputs();
    if (!applied_rst_n)
      resets_done++;
    swaps_done += $countones(applied_swap & {NUM_BEAMS{applied_rst_n}});
  endtask

  task automatic run_traffic(int cycles);
    repeat (cycles)
      tick();
  endtask

  task automatic core_reset(int cycles);
    next_rst_n = 1'b0;
    repeat (cycles)
      tick();
    next_rst_n = 1'b1;
  endtask

  // One bus access in the next cycle
  task automatic write_code(int beam, int field, int code);
    next_cfg_valid = 1'b1;
    next_cfg_write = 1'b1;
    next_cfg_addr = 4'(4 * beam + field);
    next_cfg_wdata = CODE_WIDTH'(code);
    tick();
  endtask

  task automatic read_code(int beam, int field);
    next_cfg_valid = 1'b1;
    next_cfg_write = 1'b0;
    next_cfg_addr = 4'(4 * beam + field);
    tick();
  endtask

  // CODE SCHEDULE
  // Each field of each beam alternates between zero and a code of the next class,
  // with the fields out of step, so that every stage sees every class switched in
  // and switched out under live data.
  int swap_number[NUM_BEAMS];
  int class_order[NUM_BEAMS][FIELDS][CLASSES];
  int planned[NUM_BEAMS][FIELDS];

  task automatic shuffle_classes();
    int other;
    int held;
    for (int beam = 0; beam < NUM_BEAMS; beam++)
      for (int field = 0; field < FIELDS; field++) begin
        for (int kind = 0; kind < CLASSES; kind++)
          class_order[beam][field][kind] = kind;
        for (int kind = CLASSES - 1; kind > 0; kind--) begin
          other = pick(0, kind);
          held = class_order[beam][field][kind];
          class_order[beam][field][kind] = class_order[beam][field][other];
          class_order[beam][field][other] = held;
        end
      end
  endtask

  function automatic void plan_codes(bit all_nonzero);
    int step;
    int kind;
    for (int beam = 0; beam < NUM_BEAMS; beam++) begin
      for (int field = 0; field < FIELDS; field++) begin
        step = swap_number[beam] + field;
        kind = class_order[beam][field][(step / 2 + beam) % CLASSES];
        if (step % 2 == 1 && !all_nonzero)
          planned[beam][field] = 0;
        else
          planned[beam][field] = class_code(kind, field == 0);
      end
      swap_number[beam]++;
    end
  endfunction

  task automatic load_planned();
    int order[NUM_BEAMS*FIELDS];
    int other;
    int held;
    foreach (order[index])
      order[index] = index;
    for (int index = NUM_BEAMS * FIELDS - 1; index > 0; index--) begin
      other = pick(0, index);
      held = order[index];
      order[index] = order[other];
      order[other] = held;
    end
    foreach (order[index]) begin
      write_code(order[index] / FIELDS, order[index] % FIELDS, planned[order[index] / FIELDS][order[index] % FIELDS]);
      if (pick(0, 3) == 0)
        tick();
    end

    // Read back a shadow, and write the unused coefficient code, which holds nothing.
    read_code(pick(0, NUM_BEAMS - 1), pick(0, FIELDS));
    write_code(pick(0, NUM_BEAMS - 1), 3, pick(1, 511));
    read_code(pick(0, NUM_BEAMS - 1), pick(0, FIELDS - 1));

    // A tile with fewer than four beams holds nothing at the addresses of the others.
    if (NUM_BEAMS < 4) begin
      write_code(pick(NUM_BEAMS, 3), pick(0, FIELDS), pick(1, 511));
      read_code(pick(NUM_BEAMS, 3), pick(0, FIELDS - 1));
      read_code(pick(0, NUM_BEAMS - 1), pick(0, FIELDS - 1));
    end
  endtask

  // Beams swap on their own pairs, up to three cycles apart.
  task automatic swap_beams();
    int offset[NUM_BEAMS];
    for (int beam = 0; beam < NUM_BEAMS; beam++)
      offset[beam] = pick(0, 3);
    for (int cycle = 0; cycle < 4; cycle++) begin
      for (int beam = 0; beam < NUM_BEAMS; beam++)
        next_swap[beam] = (offset[beam] == cycle);
      tick();
    end
  endtask

  // EPISODES
  task automatic plain_episode();
    plan_codes(1'b0);
    load_planned();
    swap_beams();
    run_traffic(SETTLE + pick(4, 24));
  endtask

  // A reset in traffic with every coefficient live, then a swap to the cleared
  // shadows and a read in the first cycle after the reset. A write there would
  // change a shadow that the later stages of the swap still load.
  task automatic reset_episode();
    plan_codes(1'b1);
    load_planned();
    swap_beams();
    run_traffic(SETTLE + pick(4, 12));
    core_reset(pick(2, 5));
    next_swap = '1;
    next_cfg_valid = 1'b1;
    next_cfg_write = 1'b0;
    next_cfg_addr = 4'(4 * pick(0, NUM_BEAMS - 1) + pick(0, FIELDS - 1));
    tick();
    run_traffic(SETTLE + pick(2, 8));
  endtask

  // A short reset a few cycles after a swap, while the swap flag is in flight.
  task automatic swap_reset_episode();
    plan_codes(1'b1);
    load_planned();
    next_swap = '1;
    tick();
    run_traffic(pick(0, 2));
    core_reset(pick(1, 3));
    run_traffic(SETTLE + LATENCY);
  endtask

  // MAIN
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state ^= longint'(unsigned'(seed)) * 64'h0000_0001_0000_01B3;
    repeat (8)
      void'(next_random());
    sort_codes();
    shuffle_classes();
    $display("tile gate bench seed %0d clk %0.3f ns, %0d double, %0d single, %0d full single codes",
             seed, clk_period_ns, double_codes.size(), single_codes.size(), full_single_codes.size());

    @(negedge clk);
    core_reset(4);
    for (int episode = 0; episode < EPISODES; episode++) begin
      extreme_data = (pick(0, 7) == 0);
      case (episode % 8)
        3: reset_episode();
        6: swap_reset_episode();
        default: plain_episode();
      endcase
    end
    extreme_data = 1'b0;
    run_traffic(2 * LATENCY);

    $display("checked %0d pairs, %0d swaps, %0d reset cycles", pairs_checked, swaps_done, resets_done);
    if (errors != 0) begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end else if (pairs_checked < MIN_PAIRS_PER_BEAM * NUM_BEAMS) begin
      $display("too few pairs checked");
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    real limit_ns;
    if (!$value$plusargs("period_ns=%f", limit_ns))
      limit_ns = 0.714;
    #(WATCHDOG_CYCLES * limit_ns);
    $display("watchdog: no result after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
