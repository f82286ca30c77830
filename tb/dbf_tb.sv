`timescale 1ns/1ps

module dbf_tb;
  import dbf_model_pkg::*;

  // BENCH LIMITS
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.3;
  localparam real CORE_RESET_MIN_NS = 20.0;
  localparam real APB_RESET_MIN_NS = 30.0;
  localparam real STATUS_SETTLE_NS = 60.0;
  localparam real APB_RESET_WAIT_NS = 40.0;    // pready may stay low this long after presetn rises     // the APB side sees a core reset edge within this time
  localparam int RESET_SETTLE_EDGES = 8;       // egress may still move this long after rst_n falls
  localparam int ABANDON_EDGES = 40;           // an abandoned access may still land this long after presetn falls
  localparam int APB_WAIT_LIMIT = 200;
  localparam int RECORD_EDGES = 65536;
  localparam int PRINT_LIMIT = 12;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [287:0] ingress_data = '0;
  logic [11:0] ingress_valid = '0;
  logic sym_strobe = 1'b0;
  wire [32*NUM_BEAMS-1:0] egress_data;
  wire [NUM_BEAMS-1:0] egress_valid;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0] pstrb = '0;
  logic [2:0] pprot = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

`ifdef DBF_TWO_BEAMS
  dbf_b2_top dut (
`else
  dbf_top dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .ingress_data(ingress_data),
    .ingress_valid(ingress_valid),
    .egress_data(egress_data),
    .egress_valid(egress_valid),
    .sym_strobe(sym_strobe),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .pprot(pprot),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real clk_period_ns = 0.714;
  real half_period_ns = 0.357;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
  int errors = 0;
  int printed = 0;
  int checked_pairs = 0;
  int most_candidates = 0;
  int core_okay = 0;
  int core_errors = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic void fail(string text);
    errors++;
    if (printed < PRINT_LIMIT)
      $display("ERROR %0t: %s", $realtime, text);
    else if (printed == PRINT_LIMIT)
      $display("ERROR further errors not printed");
    printed++;
  endfunction

  // POWER-ON RESET
  // Both resets fall at time zero, so that the asynchronous clears act on any start state
  // before the first clock edge.
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.714;
    half_period_ns = clk_period_ns / 2.0;
    forever begin
      #(half_period_ns);
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      pclk = ~pclk;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // SCOREBOARD STATE
  dbf_ingress history = new();
  dbf_model candidates[$];
  int edge_count = 0;
  int release_edge = 0;
  bit core_in_reset = 1'b1;
  bit started = 1'b0;
  int reset_fall_edge = 0;
  real last_reset_fall_ns = 0.0;
  real last_reset_rise_ns = -1000.0;
  real last_apb_reset_rise_ns = 0.0;
  real last_clk_rise_ns = 0.0;
  logic [287:0] sampled_data = '0;
  logic [11:0] sampled_valid = '0;
  bit sampled_strobe = 1'b0;

  // open core-side access
  bit access_open = 1'b0;
  bit access_forking = 1'b0;
  bit access_write = 1'b0;
  logic [11:0] access_address = '0;
  logic [31:0] access_wdata = '0;
  logic [3:0] access_strobe = '0;
  int access_first_edge = 0;
  int access_stop_edge = -1;
  bit access_reset_zone = 1'b0;
  bit access_reset_overlap = 1'b0;

  // figures
  bit record_on = 1'b0;
  int record_from_edge = 0;
  logic [31:0] seen_data[NUM_BEAMS][RECORD_EDGES];
  bit seen_valid[NUM_BEAMS][RECORD_EDGES];
  logic [31:0] model_data[NUM_BEAMS][RECORD_EDGES];
  bit model_valid[NUM_BEAMS][RECORD_EDGES];
  int window_first_edge = -1;
  int window_last_edge = -1;
  real window_first_ns = 0.0;
  real window_last_ns = 0.0;

  initial begin
    dbf_model first;
    first = new(history);
    candidates.push_back(first);
    foreach (seen_valid[b, e]) begin
      seen_valid[b][e] = 1'b0;
      model_valid[b][e] = 1'b0;
      seen_data[b][e] = '0;
      model_data[b][e] = '0;
    end
  end

  // CANDIDATE UPKEEP
  function automatic void merge_candidates();
    dbf_model kept[$];
    bit duplicate;
    foreach (candidates[n]) begin
      duplicate = 1'b0;
      foreach (kept[k])
        if (kept[k].same_as(candidates[n]))
          duplicate = 1'b1;
      if (!duplicate)
        kept.push_back(candidates[n]);
    end
    candidates = kept;
  endfunction

  function automatic void fork_access(int edge_number);
    dbf_model added[$];
    dbf_model other;
    foreach (candidates[n])
      if (!candidates[n].access_applied) begin
        other = candidates[n].copy();
        other.apply_access(edge_number, access_write, access_address, access_wdata, access_strobe);
        added.push_back(other);
      end
    foreach (added[n])
      candidates.push_back(added[n]);
    merge_candidates();
  endfunction

  // RESET TRACKING
  always @(negedge rst_n) begin
    core_in_reset = 1'b1;
    reset_fall_edge = edge_count;
    last_reset_fall_ns = $realtime;
    foreach (candidates[n])
      candidates[n].clear();
    if (access_open)
      access_reset_overlap = 1'b1;
    access_forking = 1'b0;
    merge_candidates();
  end

  always @(posedge rst_n)
    last_reset_rise_ns = $realtime;

  always @(posedge presetn)
    last_apb_reset_rise_ns = $realtime;

  always @(posedge clk) begin
    edge_count++;
    last_clk_rise_ns = $realtime;
    if (edge_count == window_first_edge)
      window_first_ns = $realtime;
    if (edge_count == window_last_edge)
      window_last_ns = $realtime;
    sampled_data = ingress_data;
    sampled_valid = ingress_valid;
    sampled_strobe = sym_strobe;
    if (core_in_reset && rst_n === 1'b1) begin
      core_in_reset = 1'b0;
      started = 1'b1;
      release_edge = edge_count;
      foreach (candidates[n])
        candidates[n].start(release_edge);
      merge_candidates();
    end
  end

  // EGRESS CHECK
  function automatic bit candidate_matches(dbf_model model, int edge_number);
    logic [31:0] data;
    bit valid;
    for (int b = 0; b < NUM_BEAMS; b++) begin
      void'(model.expected(edge_number, b, data, valid));
      if (egress_valid[b] !== valid || egress_data[32*b +: 32] !== data)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void check_egress(int edge_number);
    dbf_model kept[$];
    logic [31:0] data;
    bit valid;
    int pair;
    if (!started && edge_number < RESET_SETTLE_EDGES)
      return;
    if (core_in_reset && edge_number - reset_fall_edge < RESET_SETTLE_EDGES)
      return;
    foreach (candidates[n])
      if (candidate_matches(candidates[n], edge_number))
        kept.push_back(candidates[n]);
    checked_pairs += NUM_BEAMS;
    if (kept.size() == 0) begin
      for (int b = 0; b < NUM_BEAMS; b++) begin
        void'(candidates[0].expected(edge_number, b, data, valid));
        if (egress_valid[b] !== valid || egress_data[32*b +: 32] !== data) begin
          pair = edge_number - release_edge - EGRESS_EDGE - ((b % 2) ? ODD_BEAM_LAG : 0);
          fail($sformatf("egress edge R+%0d beam %0d pair %0d: expected valid %0b data %08h (%0d, %0d), seen valid %0b data %08h (%0d, %0d)",
                         edge_number - release_edge, b, pair, valid, data, $signed(data[15:0]), $signed(data[31:16]),
                         egress_valid[b], egress_data[32*b +: 32], $signed(egress_data[32*b +: 16]), $signed(egress_data[32*b+16 +: 16])));
        end
      end
    end else begin
      candidates = kept;
    end
    if (record_on && started && !core_in_reset) begin
      for (int b = 0; b < NUM_BEAMS; b++) begin
        int slot;
        slot = edge_number - record_from_edge;
        if (slot >= 0 && slot < RECORD_EDGES) begin
          seen_valid[b][slot] = egress_valid[b];
          seen_data[b][slot] = egress_data[32*b +: 32];
        end
        pair = edge_number - release_edge - EGRESS_EDGE - ((b % 2) ? ODD_BEAM_LAG : 0);
        if (pair >= 0 && pair < RECORD_EDGES) begin
          void'(candidates[0].expected(edge_number, b, data, valid));
          model_valid[b][pair] = valid;
          model_data[b][pair] = data;
        end
      end
    end
  endfunction

  // STIMULUS
  int data_mode = 0;                    // 0 random, 1 full-scale runs, 2 small, 3 levels and pulses, 4 steered tones
  logic [11:0] valid_enable = '1;
  int drop_subarray[$];
  int drop_pair[$];
  bit strobe_hold = 1'b0;
  int strobe_edges[$];
  int release_strobes[$];               // edges counted from R
  int strobe_percent = 0;               // chance of a strobe on each edge
  int run_length[NUM_SUBARRAYS];
  int run_level[NUM_SUBARRAYS];

  int level[NUM_SUBARRAYS] = '{default: 0};
  int level_noise = 0;
  int pulse_samples[$];                 // sample numbers counted from edge R
  int pulse_level = 2047;

  initial
    foreach (run_length[i]) begin
      run_length[i] = 0;
      run_level[i] = 0;
    end

  function automatic logic [11:0] scripted_sample(int subarray, int sample);
    int value;
    foreach (pulse_samples[n])
      if (pulse_samples[n] == sample)
        return 12'(pulse_level);
    value = level[subarray];
    if (level_noise > 0)
      value = saturate(longint'(value + random_range(-level_noise, level_noise)), 12);
    return 12'(value);
  endfunction

  // STEERED TONES
  // Tone k arrives from beam k's first direction. The tables hold four beams, and a build
  // with fewer takes the first ones.
  localparam real PI = 3.141592653589793;
  localparam real TONE_AMPLITUDE = 400.0;
  localparam int TONE_NOISE = 16;
  real tone_frequency[MAP_BEAMS] = '{0.07, 0.13, 0.19, 0.27};
  real tone_phase[MAP_BEAMS] = '{0.5, 2.0, 3.5, 5.0};    // fixed, in radians
  real tone_lag[NUM_BEAMS] = '{default: 0.0};

  function automatic logic [11:0] steered_sample(int subarray, int sample);
    real sum;
    sum = 0.0;
    for (int k = 0; k < NUM_BEAMS; k++)
      sum += TONE_AMPLITUDE * $cos(2.0 * PI * tone_frequency[k] * (real'(sample) - subarray * tone_lag[k]) + tone_phase[k]);
    return 12'($rtoi($floor(sum + 0.5)) + random_range(-TONE_NOISE, TONE_NOISE));
  endfunction

  function automatic logic [11:0] next_sample(int subarray);
    case (data_mode)
      1: begin
        if (run_length[subarray] == 0) begin
          run_length[subarray] = random_range(4, 48);
          run_level[subarray] = (next_random() % 2) ? 2047 : -2048;
        end
        run_length[subarray]--;
        return 12'(run_level[subarray]);
      end
      2: return 12'(random_range(-64, 63));
      default: return 12'(next_random());
    endcase
  endfunction

  function automatic void drive_inputs(int next_edge);
    int pair;
    bit dropped;
    if (core_in_reset) begin
      ingress_data = {9{next_random()}};
      ingress_valid = 12'(next_random());
      sym_strobe = next_random() % 2;
      return;
    end
    pair = next_edge - release_edge - FIRST_PAIR_EDGE;
    for (int i = 0; i < NUM_SUBARRAYS; i++) begin
      dropped = 1'b0;
      foreach (drop_pair[n])
        if (drop_pair[n] == pair && drop_subarray[n] == i)
          dropped = 1'b1;
      ingress_valid[i] = valid_enable[i] && !dropped;
      if (data_mode == 3) begin
        ingress_data[24*i +: 12] = scripted_sample(i, 2 * pair);
        ingress_data[24*i+12 +: 12] = scripted_sample(i, 2 * pair + 1);
      end else if (data_mode == 4) begin
        ingress_data[24*i +: 12] = steered_sample(i, 2 * pair);
        ingress_data[24*i+12 +: 12] = steered_sample(i, 2 * pair + 1);
      end else begin
        ingress_data[24*i +: 12] = next_sample(i);
        ingress_data[24*i+12 +: 12] = next_sample(i);
      end
    end
    sym_strobe = strobe_hold;
    foreach (strobe_edges[n])
      if (strobe_edges[n] == next_edge)
        sym_strobe = 1'b1;
    foreach (release_strobes[n])
      if (release_strobes[n] == next_edge - release_edge)
        sym_strobe = 1'b1;
    if (strobe_percent > 0 && random_range(1, 100) <= strobe_percent)
      sym_strobe = 1'b1;
  endfunction

  // FULL-SCALE MONITOR
  // Last edge on which each beam showed a full-scale sample, and its half.
  int full_scale_edge[NUM_BEAMS] = '{default: -1};
  int full_scale_half[NUM_BEAMS] = '{default: -1};

  function automatic void watch_full_scale(int edge_number);
    logic [15:0] half;
    for (int b = 0; b < NUM_BEAMS; b++)
      for (int h = 0; h < 2; h++) begin
        half = egress_data[32*b+16*h +: 16];
        if (egress_valid[b] === 1'b1 && (half === 16'h7FFF || half === 16'h8000)) begin
          full_scale_edge[b] = edge_number;
          full_scale_half[b] = h;
        end
      end
  endfunction

  always @(negedge clk) begin
    int t;
    if (!core_in_reset && started) begin
      t = edge_count - release_edge;
      if (t >= FIRST_PAIR_EDGE)
        history.put(t - FIRST_PAIR_EDGE, sampled_data, sampled_valid);
      foreach (candidates[n])
        candidates[n].step(edge_count, sampled_strobe);
      if (access_open && access_forking && edge_count >= access_first_edge)
        fork_access(edge_count);
      else
        merge_candidates();
    end
    if (access_open && access_stop_edge >= 0 && edge_count >= access_stop_edge)
      end_access();
    check_egress(edge_count);
    watch_full_scale(edge_count);
    if (candidates.size() > most_candidates)
      most_candidates = candidates.size();
    drive_inputs(edge_count + 1);
  end

  // APB
  function automatic bit status_certain(output bit core_reset);
    real now;
    now = $realtime;
    core_reset = !rst_n;
    if (now - last_reset_fall_ns < STATUS_SETTLE_NS || now - last_reset_rise_ns < STATUS_SETTLE_NS)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void open_access(bit write, logic [11:0] address, logic [31:0] wdata, logic [3:0] strobe);
    bit ignore;
    if (access_open)
      end_access();
    access_open = 1'b1;
    access_forking = !core_in_reset;
    access_write = write;
    access_address = address;
    access_wdata = wdata;
    access_strobe = strobe;
    access_first_edge = edge_count + 1;
    access_stop_edge = -1;
    access_reset_zone = !status_certain(ignore) || !rst_n;
    access_reset_overlap = 1'b0;
    foreach (candidates[n]) begin
      candidates[n].access_applied = 1'b0;
      candidates[n].access_error = 1'b0;
      candidates[n].access_rdata = '0;
    end
    merge_candidates();
  endfunction

  function automatic void end_access();
    access_open = 1'b0;
    access_forking = 1'b0;
    foreach (candidates[n]) begin
      candidates[n].access_applied = 1'b0;
      candidates[n].access_error = 1'b0;
      candidates[n].access_rdata = '0;
    end
    merge_candidates();
  endfunction

  function automatic void close_core_access(bit error, logic [31:0] rdata, int waits);
    dbf_model kept[$];
    dbf_model shown;
    bit reset_involved;
    reset_involved = access_reset_zone || access_reset_overlap;
    if (error)
      core_errors++;
    else
      core_okay++;
    foreach (candidates[n]) begin
      if (error) begin
        if (reset_involved || (candidates[n].access_applied && candidates[n].access_error))
          kept.push_back(candidates[n]);
      end else if (candidates[n].access_applied && !candidates[n].access_error
                   && (access_write || candidates[n].access_rdata === rdata)) begin
        kept.push_back(candidates[n]);
      end
    end
    if (kept.size() == 0) begin
      shown = candidates[0];
      foreach (candidates[n])
        if (candidates[n].access_applied && !shown.access_applied)
          shown = candidates[n];
      if (shown.access_applied)
        fail($sformatf("%s 0x%03h data %08h strobe %04b: expected %s rdata %08h, seen %s rdata %08h",
                       access_write ? "write" : "read", access_address, access_wdata, access_strobe,
                       shown.access_error ? "PSLVERR" : "OKAY", shown.access_rdata,
                       error ? "PSLVERR" : "OKAY", rdata));
      else
        fail($sformatf("%s 0x%03h data %08h: completed %s rdata %08h before the core side could take it",
                       access_write ? "write" : "read", access_address, access_wdata, error ? "PSLVERR" : "OKAY", rdata));
    end else begin
      candidates = kept;
    end
    if (error && !access_write && rdata !== 32'd0)
      fail($sformatf("read 0x%03h ended with PSLVERR and data %08h, not zero", access_address, rdata));
    end_access();
  endfunction

  // pready stays low while the APB side leaves its reset, so the first transfers may wait.
  function automatic void check_apb_side(bit write, logic [11:0] address, bit error, logic [31:0] rdata, int waits, bit apb_reset_recent);
    register_kind_t kind;
    int subarray;
    int beam;
    int coef;
    bit core_reset;
    bit certain;
    kind = decode(address, subarray, beam, coef);
    if (write || kind == REG_NONE) begin
      if (!error)
        fail($sformatf("%s 0x%03h ended OKAY, expected PSLVERR", write ? "write" : "read", address));
      if (!write && rdata !== 32'd0)
        fail($sformatf("read 0x%03h ended with PSLVERR and data %08h, not zero", address, rdata));
      if (waits != 0 && !apb_reset_recent)
        fail($sformatf("%s 0x%03h took %0d wait states, expected none", write ? "write" : "read", address, waits));
      return;
    end
    if (error) begin
      fail($sformatf("read 0x%03h ended with PSLVERR", address));
      return;
    end
    if (waits != 0 && !apb_reset_recent)
      fail($sformatf("read 0x%03h took %0d wait states, expected none", address, waits));
    if (kind == REG_ID && rdata !== ID_VALUE)
      fail($sformatf("ID read %08h, expected %08h", rdata, ID_VALUE));
    if (kind == REG_REVISION && rdata !== REVISION_VALUE)
      fail($sformatf("REVISION read %08h, expected %08h", rdata, REVISION_VALUE));
    if (kind == REG_STATUS) begin
      certain = status_certain(core_reset);
      if (rdata[31:1] !== '0 || (certain && rdata[0] !== core_reset))
        fail($sformatf("STATUS read %08h, expected %08h", rdata, {31'd0, core_reset}));
    end
  endfunction

  // One transfer. Returns done = 0 when an APB reset abandoned it.
  task automatic apb_drive(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [3:0] strobe,
                              output bit error, output logic [31:0] rdata, output bit done);
    register_kind_t kind;
    int subarray;
    int beam;
    int coef;
    int waits;
    bit core_access;
    bit reset_certain;
    bit in_reset;
    bit apb_reset_recent;
    kind = decode(address, subarray, beam, coef);
    core_access = is_core_register(kind) && !(write && kind == REG_SWAP_COUNT);
    error = 1'b0;
    rdata = '0;
    done = 1'b0;

    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? wdata : 32'(next_random());
    pstrb = write ? strobe : 4'b0000;
    pprot = 3'(next_random());
    reset_certain = status_certain(in_reset);
    apb_reset_recent = ($realtime - last_apb_reset_rise_ns) < APB_RESET_WAIT_NS;
    if (core_access)
      open_access(write, address, wdata, strobe);

    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (!presetn)
        break;
      if (pready === 1'b1) begin
        error = pslverr;
        rdata = prdata;
        done = 1'b1;
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("no pready after %0d cycles, address 0x%03h", waits, address));
        break;
      end
    end

    if (done)
      @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pstrb = '0;

    if (!done) begin
      if (core_access)
        access_stop_edge = edge_count + ABANDON_EDGES;
      return;
    end
    if (core_access) begin
      if (reset_certain && in_reset && rst_n === 1'b0) begin
        if (!error)
          fail($sformatf("access 0x%03h during a core reset ended OKAY", address));
        else if (waits != 0)
          fail($sformatf("access 0x%03h during a core reset took %0d wait states", address, waits));
      end
      close_core_access(error, rdata, waits);
    end else begin
      check_apb_side(write, address, error, rdata, waits, apb_reset_recent);
    end
  endtask

  // Every transfer goes through this one process, which keeps the simulator's
  // build small, since it copies a task's body into every caller.
  bit request_pending = 1'b0;
  bit request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_wdata = '0;
  logic [3:0] request_strobe = '0;
  bit response_error = 1'b0;
  logic [31:0] response_rdata = '0;
  bit response_done = 1'b0;

  initial
    forever begin
      wait (request_pending);
      apb_drive(request_write, request_address, request_wdata, request_strobe, response_error, response_rdata, response_done);
      request_pending = 1'b0;
    end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [3:0] strobe,
                              output bit error, output logic [31:0] rdata, output bit done);
    wait (!request_pending);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_strobe = strobe;
    request_pending = 1'b1;
    wait (!request_pending);
    error = response_error;
    rdata = response_rdata;
    done = response_done;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] wdata, logic [3:0] strobe = 4'hF);
    bit error;
    logic [31:0] rdata;
    bit done;
    apb_transfer(1'b1, address, wdata, strobe, error, rdata, done);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] rdata, output bit error);
    bit done;
    apb_transfer(1'b0, address, 32'd0, 4'h0, error, rdata, done);
  endtask

  task automatic check_register(logic [11:0] address);
    logic [31:0] rdata;
    bit error;
    read_register(address, rdata, error);
  endtask

  // Writes and expects the given response, on top of the model's own check.
  task automatic write_expect(logic [11:0] address, logic [31:0] wdata, logic [3:0] strobe, bit expect_error);
    bit error;
    logic [31:0] rdata;
    bit done;
    apb_transfer(1'b1, address, wdata, strobe, error, rdata, done);
    if (done && error !== expect_error)
      fail($sformatf("write 0x%03h data %08h strobe %04b ended %s, expected %s", address, wdata, strobe,
                     error ? "PSLVERR" : "OKAY", expect_error ? "PSLVERR" : "OKAY"));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    read_register(address, rdata, error);
    if (error || rdata !== value)
      fail($sformatf("read 0x%03h gave %s %08h, expected OKAY %08h", address, error ? "PSLVERR" : "OKAY", rdata, value));
  endtask

  // SEQUENCES
  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_edge(int edge_number);
    while (edge_count < edge_number)
      @(posedge clk);
  endtask

  task automatic core_reset_pulse(real length_ns);
    @(negedge clk);
    #0.1;
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(real length_ns);
    @(negedge pclk);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  task automatic wait_core_running();
    while (core_in_reset)
      @(posedge clk);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    #40;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    #0.1;
    rst_n = 1'b1;
    wait_core_running();
  endtask

  // Strobe on the first edge after at least the given wait whose offset S - R - 4 has the given parity.
  task automatic strobe_at_phase(int wait_count, bit odd);
    int target;
    target = edge_count + wait_count;
    if ((((target - release_edge - SWAP_READ_EDGE) % 2) != 0) != odd)
      target++;
    strobe_edges.push_back(target);
    wait_until_edge(target + 1);
  endtask

  task automatic commit_and_strobe(bit odd);
    write_register(ADDR_CTRL, 32'h1);
    strobe_at_phase(random_range(8, 40), odd);
    wait_edges(LOCK_RELEASE_EDGE + 4);
  endtask

  function automatic int power_code(int a, int power);
    longint value;
    value = longint'(a) * longint'(a);
    if (power == 2)
      return int'((value + 256) >>> 9);
    value = value * value;
    return int'((value + (longint'(1) <<< 26)) >>> 27);
  endfunction

  task automatic write_coefficients(int subarray, int beam, int a);
    write_register(coef_address(subarray, beam, 0), 32'(a) & 32'h3FF);
    write_register(coef_address(subarray, beam, 1), 32'(power_code(a, 2)));
    write_register(coef_address(subarray, beam, 2), 32'(power_code(a, 4)));
  endtask

  task automatic write_delays(int subarray, int d0, int d1, int d2, int d3);
    write_register(delay_address(subarray), {8'(d3), 8'(d2), 8'(d1), 8'(d0)});
  endtask

  task automatic write_shifts(int s0, int s1, int s2, int s3);
    write_register(ADDR_SHIFT, {5'd0, 3'(s3), 5'd0, 3'(s2), 5'd0, 3'(s1), 5'd0, 3'(s0)});
  endtask

  task automatic random_update(int delay_count, int coef_count);
    for (int n = 0; n < delay_count; n++)
      write_delays(random_range(0, NUM_SUBARRAYS - 1), random_range(0, MAX_DELAY), random_range(0, MAX_DELAY),
                   random_range(0, MAX_DELAY), random_range(0, MAX_DELAY));
    write_shifts(random_range(0, MAX_SHIFT), random_range(0, MAX_SHIFT), random_range(0, MAX_SHIFT), random_range(0, MAX_SHIFT));
    for (int n = 0; n < coef_count; n++)
      write_coefficients(random_range(0, NUM_SUBARRAYS - 1), random_range(0, NUM_BEAMS - 1), random_range(-511, 511));
  endtask

  task automatic drain();
    wait_edges(EGRESS_EDGE + 8);
  endtask

  // FIGURES
  task automatic report_figures(int steady_from, int steady_to);
    int worst_latency;
    int valid_pairs;
    int cycles;
    real rate;
    real worst_rate;
    int best_lag;
    int best_count;
    int count;
    int pair;
    worst_rate = 1.0e9;
    worst_latency = 0;
    cycles = steady_to - steady_from;
    for (int b = 0; b < NUM_BEAMS; b++) begin
      valid_pairs = 0;
      for (int e = steady_from; e < steady_to; e++)
        if (seen_valid[b][e - record_from_edge])
          valid_pairs++;
      rate = 2.0 * valid_pairs / cycles;
      if (rate < worst_rate)
        worst_rate = rate;

      // Latency counts the edge that samples ingress pair p and the edge that shows
      // output pair p, both included, so a pair sampled on E that leaves on E + 20 counts 21.
      best_lag = -1;
      best_count = 0;
      for (int lag = 8; lag <= 40; lag++) begin
        count = 0;
        for (int e = steady_from; e < steady_to; e++) begin
          pair = e - lag - release_edge - FIRST_PAIR_EDGE;
          if (pair >= 0 && pair < RECORD_EDGES && seen_valid[b][e - record_from_edge] && model_valid[b][pair]
              && seen_data[b][e - record_from_edge] == model_data[b][pair] && model_data[b][pair] != 32'd0)
            count++;
        end
        if (count > best_count) begin
          best_count = count;
          best_lag = lag;
        end
      end
      $display("beam %0d: %0d valid pairs in %0d cycles, latency %0d edges (%0d pairs agree at that lag)",
               b, valid_pairs, cycles, best_lag + 1, best_count);
      if (best_lag < 0)
        fail($sformatf("beam %0d: no lag matches the model", b));
      else if (best_lag + 1 > worst_latency)
        worst_latency = best_lag + 1;
    end
    $display("FIGURE samples_per_beam_cycle %0.3f", worst_rate);
    $display("FIGURE latency_cycles %0d", worst_latency);
  endtask

  // CLIP STATUS
  localparam int NEAR_CODE = 171;               // a of subarray 0 in the near-full-scale cases
  localparam int NEAR_SEARCH = 64;
  localparam real TIMING_LEAD_LOW_NS = 0.12;    // lead of the next clk edge over a timing pclk edge
  localparam real TIMING_LEAD_HIGH_NS = 0.64;
  localparam int SWEEP_LOW = 2;
  localparam int SWEEP_HIGH = 120;

  int write_lag = -1;                           // edges from a timing pclk edge to a write's execute edge
  int read_lag = -1;                            // the same for a read

  function automatic int beam_lag(int beam);
    return (beam % 2) ? ODD_BEAM_LAG : 0;
  endfunction

  function automatic void set_levels(int value);
    foreach (level[i])
      level[i] = value;
  endfunction

  task automatic report_clip();
    logic [31:0] rdata;
    bit error;
    read_register(ADDR_CLIP, rdata, error);
    $display("CLIP read %s %08h", error ? "PSLVERR" : "OKAY", rdata);
  endtask

  task automatic clear_clip();
    write_expect(ADDR_CLIP, 32'hFFFF_FFFF, 4'hF, 1'b0);
    read_expect(ADDR_CLIP, 32'h0);
  endtask

  // Level data with no coefficient loaded, every beam at its reset shift of 0
  task automatic clip_setup();
    data_mode = 3;
    set_levels(0);
    power_up();
    wait_edges(EGRESS_EDGE + 2 * FILL_GROUPS + 8);
  endtask

  // The same level on every subarray for some pairs, then zero until it has left egress
  task automatic full_scale_burst(int value, int pairs);
    set_levels(value);
    wait_edges(pairs);
    set_levels(0);
    wait_edges(EGRESS_EDGE + 8);
  endtask

  // PULSES
  // At a = 0 and zero delay a tile is a one-sample delay, so input sample n leaves egress as output
  // sample n + 1. A pulse is one full-scale sample on every subarray and marks one half of one pair.
  task automatic schedule_pulse(int beam0_edge, bit high_half);
    int pair;
    int sample;
    pair = beam0_edge - release_edge - EGRESS_EDGE;
    sample = high_half ? 2 * pair : 2 * pair - 1;
    if (release_edge + FIRST_PAIR_EDGE + sample / 2 < edge_count + 2)
      fail($sformatf("pulse for egress edge R+%0d is due at ingress before the next cycle", beam0_edge - release_edge));
    pulse_samples.delete();
    pulse_samples.push_back(sample);
    full_scale_edge = '{default: -1};
    full_scale_half = '{default: -1};
  endtask

  task automatic pulse_soon(bit high_half, output int beam0_edge);
    beam0_edge = edge_count + EGRESS_EDGE - FIRST_PAIR_EDGE + 4;
    schedule_pulse(beam0_edge, high_half);
  endtask

  // The beams in the mask show the pulse on their planned edge and half, the others show no full scale.
  task automatic check_pulse_egress(int beam0_edge, bit high_half, logic [NUM_BEAMS-1:0] mask);
    for (int b = 0; b < NUM_BEAMS; b++) begin
      if (mask[b] && (full_scale_edge[b] != beam0_edge + beam_lag(b) || full_scale_half[b] != int'(high_half)))
        fail($sformatf("beam %0d: pulse planned for edge R+%0d half %0d left on R+%0d half %0d", b,
                       beam0_edge + beam_lag(b) - release_edge, high_half, full_scale_edge[b] - release_edge, full_scale_half[b]));
      if (!mask[b] && full_scale_edge[b] >= 0)
        fail($sformatf("beam %0d: full scale on edge R+%0d, expected none", b, full_scale_edge[b] - release_edge));
    end
  endtask

  // TIMED ACCESSES
  // A transfer that starts with every clk edge well clear of the pclk edges executes a fixed number of
  // clk edges after its start, which a sweep against an effect of known timing measures at the ports.
  // The lead window allows for the drift of 4 ps per pclk cycle over a transfer, and the idle cycles
  // let the acknowledge of the transfer before fall first.
  task automatic wait_timing_edge(output int reference);
    real lead;
    repeat (5)
      @(posedge pclk);
    forever begin
      @(posedge pclk);
      lead = last_clk_rise_ns + clk_period_ns - $realtime;
      if (lead > TIMING_LEAD_LOW_NS && lead < TIMING_LEAD_HIGH_NS)
        break;
    end
    reference = edge_count;
    #0.1;
  endtask

  // A strobe swaps when the commit executed on or before the edge that samples it.
  task automatic commit_trial(int lag, output bit swapped);
    logic [31:0] ctrl;
    bit error;
    int reference;
    wait_timing_edge(reference);
    strobe_edges.push_back(reference + lag);
    write_expect(ADDR_CTRL, 32'h1, 4'hF, 1'b0);
    wait_until_edge(reference + lag + 4);
    read_register(ADDR_CTRL, ctrl, error);
    swapped = !ctrl[0];
    if (!swapped)
      strobe_at_phase(2, 1'b0);
    wait_edges(LOCK_RELEASE_EDGE + 4);
  endtask

  // The counter counts on the edge after the strobe, and a read returns the value from before its
  // execute edge, so the read sees the new count when the strobe comes at least two edges before.
  task automatic count_trial(int lag, output bit counted);
    logic [31:0] count_before;
    logic [31:0] count_after;
    bit error;
    int reference;
    write_expect(ADDR_CTRL, 32'h1, 4'hF, 1'b0);
    read_register(ADDR_SWAP_COUNT, count_before, error);
    wait_timing_edge(reference);
    strobe_edges.push_back(reference + lag);
    read_register(ADDR_SWAP_COUNT, count_after, error);
    counted = (count_after != count_before);
    wait_until_edge(reference + lag + 2);
    wait_edges(LOCK_RELEASE_EDGE + 4);
  endtask

  task automatic calibrate_access();
    int low;
    int high;
    int middle;
    bit hit;
    if (write_lag >= 0 && read_lag >= 0)
      return;

    // write: the first strobe lag that swaps
    commit_trial(SWEEP_LOW, hit);
    if (hit)
      fail($sformatf("commit executed within %0d edges", SWEEP_LOW));
    commit_trial(SWEEP_HIGH, hit);
    if (!hit)
      fail($sformatf("commit not executed after %0d edges", SWEEP_HIGH));
    low = SWEEP_LOW;
    high = SWEEP_HIGH;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      commit_trial(middle, hit);
      if (hit)
        high = middle;
      else
        low = middle;
    end
    write_lag = high;

    // read: the last strobe lag whose count it sees
    count_trial(SWEEP_LOW, hit);
    if (!hit)
      fail($sformatf("read executed within %0d edges", SWEEP_LOW + 2));
    count_trial(SWEEP_HIGH, hit);
    if (hit)
      fail($sformatf("read not executed after %0d edges", SWEEP_HIGH + 2));
    low = SWEEP_LOW;
    high = SWEEP_HIGH;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      count_trial(middle, hit);
      if (hit)
        low = middle;
      else
        high = middle;
    end
    read_lag = low + 2;
    $display("timed write executes %0d edges after its timing edge, timed read %0d", write_lag, read_lag);
  endtask

  // NEAR FULL SCALE
  // Subarray 0 runs a = NEAR_CODE with a2 = a4 = 0, so its output settles two samples after a step and
  // may end in any quarter code. The other subarrays run a = 0 and add exactly 4x each.
  function automatic int near_response(int x);
    int big_x;
    int u;
    int v;
    big_x = 4 * x;
    u = saturate(longint'(big_x) + round_product(NEAR_CODE, big_x), 18);
    v = saturate(longint'(u) + round_product(-NEAR_CODE, u), 18);
    return saturate(longint'(v), 16);
  endfunction

  function automatic bit near_levels(int sum);
    int others;
    int base;
    int rest;
    for (int x = 1; x <= NEAR_SEARCH; x++) begin
      if (((sum - near_response(x)) % 4) != 0)
        continue;
      others = (sum - near_response(x)) / 4;
      base = others / (NUM_SUBARRAYS - 1);
      rest = others - base * (NUM_SUBARRAYS - 1);
      level[0] = x;
      for (int i = 1; i < NUM_SUBARRAYS; i++)
        level[i] = base + ((i <= (rest < 0 ? -rest : rest)) ? (rest < 0 ? -1 : 1) : 0);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // TESTS
  task automatic test_workload();
    int steady_from;
    int steady_to;
    data_mode = 0;
    valid_enable = '1;
    power_up();
    record_from_edge = edge_count;
    record_on = 1'b1;
    for (int swap = 0; swap < 4; swap++) begin
      random_update(swap == 0 ? 6 : 3, swap == 0 ? 4 : 3);
      commit_and_strobe(swap % 2);
    end

    // the flags read at the end come from the last settings alone
    report_clip();
    write_register(ADDR_CLIP, 32'hF);
    wait_edges(200);
    steady_to = edge_count - 1;
    steady_from = release_edge + EGRESS_EDGE + 2 * FILL_GROUPS + 8;
    report_figures(steady_from, steady_to);
    report_clip();
  endtask

  // STEERED RUN
  // The subarrays stand c / 2.8 GHz apart, so a plane wave from theta reaches subarray i
  // i sin(theta) samples after subarray 0.
  localparam int BEAM_DELAY_STEP = 60;
  localparam int STEERED_SHIFT = 2;
  localparam int STEERED_WINDOW = 1000;
  real first_directions[MAP_BEAMS] = '{-50.0, -15.0, 20.0, 55.0};
  real second_directions[MAP_BEAMS] = '{-44.0, -9.0, 26.0, 61.0};
  int steered_delay[NUM_SUBARRAYS][NUM_BEAMS];
  int steered_code[NUM_SUBARRAYS][NUM_BEAMS];

  function automatic real direction_lag(real degrees);
    return $sin(degrees * PI / 180.0);
  endfunction

  // The lead is formed by the same product as the term of the subarray that sets it, so that
  // subarray's delay comes out at exactly 60 b + 1.5 and rounding can't move its coarse delay down.
  function automatic void steer(bit second);
    real lag;
    real lead;
    real delay;
    real fraction;
    int code;
    int a2;
    int a4;
    for (int b = 0; b < NUM_BEAMS; b++) begin
      lag = direction_lag(second ? second_directions[b] : first_directions[b]);
      lead = 0.0;
      for (int j = 0; j < NUM_SUBARRAYS; j++)
        if (j * lag > lead)
          lead = j * lag;
      for (int i = 0; i < NUM_SUBARRAYS; i++) begin
        delay = BEAM_DELAY_STEP * b + 1.5 + (lead - i * lag);
        steered_delay[i][b] = $rtoi($floor(delay - 1.5));
        fraction = delay - steered_delay[i][b];
        code = $rtoi($floor(512.0 * (1.0 - fraction) / (1.0 + fraction) + 0.5));
        steered_code[i][b] = code;
        a2 = power_code(code, 2);
        a4 = power_code(code, 4);
        if (steered_delay[i][b] < 0 || steered_delay[i][b] > MAX_DELAY)
          fail($sformatf("steered set %0d subarray %0d beam %0d: coarse delay %0d", second, i, b, steered_delay[i][b]));
        if (code == 0 || code < -511 || code > 511 || a2 <= 0 || a2 > 511 || a4 <= 0 || a4 > 511)
          fail($sformatf("steered set %0d subarray %0d beam %0d: codes %0d %0d %0d", second, i, b, code, a2, a4));
      end
    end
  endfunction

  function automatic void print_steering();
    string line[4];
    for (int b = 0; b < NUM_BEAMS; b++) begin
      line[0] = $sformatf("beam %0d delay", b);
      line[1] = $sformatf("beam %0d a    ", b);
      line[2] = $sformatf("beam %0d a2   ", b);
      line[3] = $sformatf("beam %0d a4   ", b);
      for (int i = 0; i < NUM_SUBARRAYS; i++) begin
        line[0] = {line[0], $sformatf(" %4d", steered_delay[i][b])};
        line[1] = {line[1], $sformatf(" %4d", steered_code[i][b])};
        line[2] = {line[2], $sformatf(" %4d", power_code(steered_code[i][b], 2))};
        line[3] = {line[3], $sformatf(" %4d", power_code(steered_code[i][b], 4))};
      end
      foreach (line[n])
        $display("%s", line[n]);
    end
  endfunction

  task automatic write_steering();
    logic [31:0] word;
    for (int i = 0; i < NUM_SUBARRAYS; i++) begin
      word = '0;
      for (int b = 0; b < NUM_BEAMS; b++)
        word[8*b +: 8] = 8'(steered_delay[i][b]);
      write_register(delay_address(i), word);
      for (int b = 0; b < NUM_BEAMS; b++)
        write_coefficients(i, b, steered_code[i][b]);
    end
  endtask

  task automatic test_steered();
    int strobe_edge;
    data_mode = 4;
    valid_enable = '1;
    for (int k = 0; k < NUM_BEAMS; k++)
      tone_lag[k] = direction_lag(first_directions[k]);
    power_up();
    record_from_edge = edge_count;
    record_on = 1'b1;

    // first set
    steer(1'b0);
    print_steering();
    write_steering();
    write_shifts(STEERED_SHIFT, STEERED_SHIFT, STEERED_SHIFT, STEERED_SHIFT);
    commit_and_strobe(1'b0);

    // second set, swapped in traffic on the other frame half
    steer(1'b1);
    write_steering();
    commit_and_strobe(1'b1);
    strobe_edge = strobe_edges[$];

    // steady window once the swap has left egress on every beam
    window_first_edge = strobe_edge + EGRESS_EDGE + 8;
    window_last_edge = window_first_edge + STEERED_WINDOW;
    if (window_last_edge - record_from_edge >= RECORD_EDGES)
      fail($sformatf("steered window ends %0d edges after the recording starts, beyond %0d",
                     window_last_edge - record_from_edge, RECORD_EDGES));
    wait_until_edge(window_last_edge + 2);
    $display("FIGURE steered_from_ns %0.3f", window_first_ns);
    $display("FIGURE steered_to_ns %0.3f", window_last_ns);
    report_figures(window_first_edge, window_last_edge);

    // the tones stay clear of full scale on every beam
    read_expect(ADDR_CLIP, 32'h0);
    drain();
  endtask

  task automatic test_delays();
    int pattern[4];
    data_mode = 0;
    power_up();
    write_coefficients(0, 0, 200);
    write_coefficients(3, 1, -300);
    write_coefficients(6, live_beam(3), 90);
    for (int i = 0; i < NUM_SUBARRAYS; i++) begin
      pattern[0] = (i % 2) ? MAX_DELAY : 0;
      pattern[1] = 2 * i + 1;
      pattern[2] = MAX_DELAY - 2 * i;
      pattern[3] = (i % 2) ? 0 : MAX_DELAY;
      if (i == 5)
        pattern[1] = MAX_DELAY - 1;
      write_delays(i, pattern[0], pattern[1], pattern[2], pattern[3]);
    end
    commit_and_strobe(1'b0);
    wait_edges(300);

    // 0 and 240 trade places, odd and even trade places
    for (int i = 0; i < NUM_SUBARRAYS; i += 2) begin
      pattern[0] = (i % 2) ? 0 : MAX_DELAY;
      pattern[1] = MAX_DELAY - 2 * i;
      pattern[2] = 2 * i + 3;
      pattern[3] = (i % 2) ? MAX_DELAY : 0;
      write_delays(i, pattern[0], pattern[1], pattern[2], pattern[3]);
    end
    write_delays(1, 0, MAX_DELAY, 1, 3);
    commit_and_strobe(1'b1);
    wait_edges(300);
    write_delays(0, 0, 0, 0, 0);
    write_delays(1, MAX_DELAY, MAX_DELAY, MAX_DELAY, MAX_DELAY);
    commit_and_strobe(1'b0);
    wait_edges(200);
    drain();
  endtask

  task automatic test_saturation();
    data_mode = 1;
    power_up();
    for (int i = 0; i < 2; i++) begin
      write_coefficients(i, 0, 511);
      write_coefficients(i, 1, -511);
      write_register(coef_address(i, live_beam(2), 2), 32'd511);
      write_register(coef_address(i, live_beam(3), 1), 32'd511);
    end
    write_shifts(0, 1, 2, 3);
    commit_and_strobe(1'b0);
    wait_edges(350);
    write_shifts(4, 3, 0, 4);
    write_register(coef_address(0, live_beam(2), 2), 32'd0);
    write_register(coef_address(0, live_beam(3), 0), 32'h201);
    commit_and_strobe(1'b1);
    wait_edges(250);
    data_mode = 0;
    wait_edges(100);
    drain();
    report_clip();
  endtask

  task automatic test_valid();
    int base;
    data_mode = 0;
    power_up();
    write_delays(5, 0, 1, 2, 7);
    write_delays(8, 3, 0, 240, 4);
    write_coefficients(5, 1, 171);
    write_coefficients(5, live_beam(2), 171);
    write_coefficients(8, 0, 171);
    commit_and_strobe(1'b0);
    wait_edges(200);
    base = edge_count - release_edge;
    for (int n = 0; n < 6; n++) begin
      drop_subarray.push_back(5);
      drop_pair.push_back(base + 20 + 24 * n + (n % 2));
    end
    drop_subarray.push_back(8);
    drop_pair.push_back(base + 171);
    wait_edges(200);

    // a = 1/3 and a = 0 trade beams
    write_coefficients(5, 0, 171);
    write_coefficients(5, 1, 0);
    write_delays(5, 3, 2, 0, 240);
    commit_and_strobe(1'b1);
    wait_edges(60);
    base = edge_count - release_edge;
    for (int n = 0; n < 6; n++) begin
      drop_subarray.push_back(5);
      drop_pair.push_back(base + 20 + 18 * n + (n % 2));
    end
    wait_edges(180);

    // one dropped pair on every subarray, both pair phases
    base = edge_count - release_edge;
    for (int i = 0; i < NUM_SUBARRAYS; i++) begin
      drop_subarray.push_back(i);
      drop_pair.push_back(base + 20 + 12 * i + (i % 2));
      drop_subarray.push_back(NUM_SUBARRAYS - 1 - i);
      drop_pair.push_back(base + 26 + 12 * i + ((i + 1) % 2));
    end
    wait_edges(190);

    // whole subarrays low
    valid_enable[2] = 1'b0;
    valid_enable[9] = 1'b0;
    wait_edges(60);
    valid_enable = '1;
    wait_edges(80);
    drain();
  endtask

  task automatic test_swap_update();
    logic [31:0] rdata;
    bit error;
    data_mode = 0;
    power_up();
    write_delays(0, 10, 20, 30, 40);
    write_coefficients(1, 0, 120);
    commit_and_strobe(1'b0);
    wait_edges(40);

    // update of every beam with the strobe high on every cycle
    strobe_hold = 1'b1;
    write_delays(0, 3, 100, 240, 0);
    write_delays(4, 17, 0, 9, 233);
    write_shifts(1, 2, 3, 4);
    for (int b = 0; b < NUM_BEAMS; b++)
      write_coefficients(2, b, 511);
    write_coefficients(1, 0, -77);
    write_register(ADDR_CTRL, 32'h1);
    wait_edges(LOCK_RELEASE_EDGE + 10);
    strobe_hold = 1'b0;
    wait_edges(150);
    check_register(ADDR_SWAP_COUNT);
    check_register(ADDR_CTRL);

    // two strobes close together
    write_delays(4, 0, 0, 0, 0);
    write_coefficients(2, live_beam(3), -300);
    write_register(ADDR_CTRL, 32'h1);
    write_expect(ADDR_SHIFT, 32'h0, 4'hF, 1'b1);
    strobe_edges.push_back(edge_count + 20);
    strobe_edges.push_back(edge_count + 22);
    strobe_edges.push_back(edge_count + 23);
    strobe_edges.push_back(edge_count + 60);
    wait_edges(90);
    check_register(ADDR_SWAP_COUNT);

    // strobe with no commit
    write_coefficients(2, 0, 0);
    strobe_at_phase(10, 1'b0);
    wait_edges(100);
    check_register(ADDR_SWAP_COUNT);
    check_register(ADDR_CTRL);
    drain();
  endtask

  task automatic test_swap_phase();
    data_mode = 0;
    power_up();
    for (int i = 0; i < 2; i++)
      for (int b = 0; b < NUM_BEAMS; b++)
        write_coefficients(i, b, 154);
    write_delays(3, 5, 6, 7, 8);
    commit_and_strobe(1'b0);
    wait_edges(60);

    // +0.3 to -0.3 on every beam, strobe on each half of the frame
    for (int phase = 0; phase < 2; phase++) begin
      for (int i = 0; i < 2; i++)
        for (int b = 0; b < NUM_BEAMS; b++)
          write_register(coef_address(i, b, 0), 32'(phase ? 154 : -154) & 32'h3FF);
      write_delays(3, phase ? 5 : 200, phase ? 6 : 1, phase ? 7 : 0, phase ? 8 : 63);
      write_shifts(phase ? 0 : 2, phase ? 1 : 3, phase ? 4 : 0, phase ? 3 : 1);
      commit_and_strobe(phase);
      wait_edges(120);
    end
    drain();
  endtask

  task automatic test_swap_a4();
    data_mode = 0;
    power_up();
    wait_edges(150);

    // a4 from 0 to large on live data, both frame halves
    for (int phase = 0; phase < 2; phase++) begin
      for (int i = 0; i < 3; i++)
        for (int b = 0; b < NUM_BEAMS; b++)
          write_register(coef_address(i, b, 2), phase ? 32'd0 : 32'd500);
      commit_and_strobe(phase);
      wait_edges(80);
    end
    for (int b = 0; b < NUM_BEAMS; b++) begin
      write_register(coef_address(4, b, 2), 32'd480);
      write_register(coef_address(4, b, 1), 32'd400);
    end
    commit_and_strobe(1'b1);
    wait_edges(100);
    drain();
  endtask

  // Alternating bits put every bit pair of a coefficient through its patterns. Round 0 uses
  // a = -341 and -342, and round 1 a = 418 and -418, whose a2 is 341.
  function automatic int round_code(int round, int subarray, int beam);
    if (round == 0)
      return ((subarray + beam) % 2) ? -342 : -341;
    return ((subarray + beam) % 2) ? -418 : 418;
  endfunction

  // Rounds 2 and 3 write each field alone. Their codes step the Booth digits through -2 and +2
  // in turn, -410, 358 and 102 for a, a2 and a4 from digit 0 and 409 in every field from digit 1,
  // and each subarray and beam takes one set in round 2 and the other in round 3. Every digit
  // of every stage thus selects both doubles that its position allows.
  function automatic int double_code(int round, int subarray, int beam, int coef);
    if ((subarray + beam + round) % 2)
      return 409;
    case (coef)
      0: return -410;
      1: return 358;
      default: return 102;
    endcase
  endfunction

  task automatic test_coefficients();
    int code[NUM_SUBARRAYS][NUM_BEAMS];
    data_mode = 0;
    power_up();

    // new a, a2, a4 and delays on every subarray and beam at each swap
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < NUM_SUBARRAYS; i++) begin
        for (int b = 0; b < NUM_BEAMS; b++) begin
          if (round < 2) begin
            code[i][b] = round_code(round, i, b);
            write_coefficients(i, b, code[i][b]);
          end else begin
            for (int k = 0; k < NUM_COEFS; k++)
              write_register(coef_address(i, b, k), 32'(double_code(round, i, b, k)) & 32'h3FF);
          end
        end
        write_delays(i, random_range(0, MAX_DELAY), random_range(0, MAX_DELAY), random_range(0, MAX_DELAY),
                     random_range(0, MAX_DELAY));
      end

      // read back every COEF register
      if (round == 0)
        for (int i = 0; i < NUM_SUBARRAYS; i++)
          for (int b = 0; b < NUM_BEAMS; b++) begin
            read_expect(coef_address(i, b, 0), 32'(code[i][b]) & 32'h3FF);
            read_expect(coef_address(i, b, 1), 32'(power_code(code[i][b], 2)));
            read_expect(coef_address(i, b, 2), 32'(power_code(code[i][b], 4)));
          end
      commit_and_strobe(round % 2);
    end
    wait_edges(300);
    drain();
  endtask

  task automatic test_registers();
    logic [31:0] rdata;
    bit error;
    int subarray;
    logic [11:0] unmapped[12] = '{12'h01C, 12'h0FC, 12'h130, 12'h1FC, 12'h20C, 12'h23C, 12'h4FC, 12'h500, 12'hFFC, 12'h101, 12'h002, 12'h20E};
    int illegal_delays[4] = '{241, 251, 252, 255};
    data_mode = 0;
    power_up();

    // reset values and read-only registers
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_STATUS, 32'h0);
    read_expect(ADDR_REVISION, REVISION_VALUE);
    read_expect(ADDR_CTRL, 32'h0);
    read_expect(ADDR_SWAP_COUNT, 32'h0);
    read_expect(ADDR_SHIFT, 32'h0);
    for (int i = 0; i < NUM_SUBARRAYS; i++)
      read_expect(delay_address(i), 32'h0);
    for (int i = 0; i < NUM_SUBARRAYS; i++)
      for (int b = 0; b < NUM_BEAMS; b++)
        for (int k = 0; k < NUM_COEFS; k++)
          read_expect(coef_address(i, b, k), 32'h0);
    write_expect(ADDR_ID, 32'h1234_5678, 4'hF, 1'b1);
    write_expect(ADDR_STATUS, 32'h1, 4'hF, 1'b1);
    write_expect(ADDR_SWAP_COUNT, 32'h55, 4'hF, 1'b1);
    write_expect(ADDR_REVISION, 32'hFFFF_FFFF, 4'hF, 1'b1);
    write_expect(ADDR_REVISION, 32'h0000_0000, 4'hF, 1'b1);
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_SWAP_COUNT, 32'h0);
    read_expect(ADDR_REVISION, REVISION_VALUE);

    // unmapped addresses
    foreach (unmapped[n]) begin
      read_register(unmapped[n], rdata, error);
      write_expect(unmapped[n], 32'hFFFF_FFFF, 4'hF, 1'b1);
    end

    // byte strobes
    write_expect(ADDR_SHIFT, 32'h0403_0201, 4'b0101, 1'b0);
    read_expect(ADDR_SHIFT, live_fields(32'h0003_0001));
    write_expect(ADDR_SHIFT, 32'h0403_0201, 4'b1010, 1'b0);
    read_expect(ADDR_SHIFT, live_fields(32'h0403_0201));
    write_expect(ADDR_SHIFT, 32'hFFFF_FFFF, 4'b0000, 1'b0);
    read_expect(ADDR_SHIFT, live_fields(32'h0403_0201));
    write_expect(ADDR_SHIFT, 32'hF8F8_F8FC, 4'hF, 1'b0);
    read_expect(ADDR_SHIFT, 32'h0000_0004);
    write_expect(delay_address(7), 32'hF0EF_0102, 4'b0011, 1'b0);
    read_expect(delay_address(7), 32'h0000_0102);
    write_expect(delay_address(7), 32'hF0EF_0000, 4'b1100, 1'b0);
    read_expect(delay_address(7), live_fields(32'hF0EF_0102));
    write_expect(coef_address(3, live_beam(2), 0), 32'hFFFF_FF55, 4'b0001, 1'b0);
    read_expect(coef_address(3, live_beam(2), 0), 32'h0000_0055);
    write_expect(coef_address(3, live_beam(2), 0), 32'hFFFF_FEFF, 4'b0010, 1'b0);
    read_expect(coef_address(3, live_beam(2), 0), 32'h0000_0255);
    write_expect(coef_address(11, live_beam(3), 2), 32'hFFFF_FDFF, 4'hF, 1'b0);
    read_expect(coef_address(11, live_beam(3), 2), 32'h0000_01FF);

    // DR-6 delay and shift limits, one beam at a time with the other fields kept
    write_expect(delay_address(2), 32'h00F0_00F0, 4'hF, 1'b0);
    foreach (illegal_delays[n]) begin
      int code;
      logic [31:0] base;
      code = illegal_delays[n];
      for (int b = 0; b < MAP_BEAMS; b++) begin
        base = 32'h00F0_00F0 & ~(32'hFF << (8 * b));
        write_expect(delay_address(2), base | (32'(code) << (8 * b)), 4'hF, b < NUM_BEAMS);
        write_expect(delay_address(2), 32'(code) << (8 * b), 4'(1) << b, b < NUM_BEAMS);
      end
      read_expect(delay_address(2), live_fields(32'h00F0_00F0));
    end
    for (int code = 5; code <= 7; code++)
      for (int b = 0; b < MAP_BEAMS; b++) begin
        write_expect(ADDR_SHIFT, (32'h4 & ~(32'hFF << (8 * b))) | (32'(code) << (8 * b)), 4'hF, b < NUM_BEAMS);
        read_expect(ADDR_SHIFT, 32'h0000_0004);
      end

    // DR-7 coefficient limits
    subarray = 9;
    write_expect(coef_address(subarray, 1, 0), 32'h200, 4'hF, 1'b1);
    write_expect(coef_address(subarray, 1, 1), 32'h200, 4'hF, 1'b1);
    write_expect(coef_address(subarray, 1, 2), 32'h200, 4'hF, 1'b1);
    write_expect(coef_address(subarray, 1, 1), 32'h3FF, 4'hF, 1'b1);
    write_expect(coef_address(subarray, 1, 2), 32'h301, 4'hF, 1'b1);
    write_expect(coef_address(subarray, 1, 0), 32'h0200, 4'b0010, 1'b1);
    write_expect(coef_address(subarray, 1, 0), 32'h201, 4'hF, 1'b0);
    write_expect(coef_address(subarray, 1, 0), 32'h0200, 4'b0001, 1'b1);
    read_expect(coef_address(subarray, 1, 0), 32'h201);
    write_expect(coef_address(subarray, 1, 1), 32'h1FF, 4'hF, 1'b0);
    write_expect(coef_address(subarray, 1, 2), 32'h1FC, 4'hF, 1'b0);
    read_expect(coef_address(subarray, 1, 1), 32'h1FF);
    read_expect(coef_address(subarray, 1, 2), 32'h1FC);

    // BEAMS ABOVE NUM_BEAMS
    // Their COEF registers are not in the map, so the APB side refuses them at once and no
    // tile sees the access. Their DELAY, SHIFT and CLIP fields read as zero and take no
    // write, so no value in them is refused.
    for (int b = NUM_BEAMS; b < MAP_BEAMS; b++)
      for (int k = 0; k < NUM_COEFS; k++) begin
        subarray = random_range(0, NUM_SUBARRAYS - 1);
        write_expect(coef_address(subarray, live_beam(b), k), 32'(k == 0 ? -77 : 77) & 32'h3FF, 4'hF, 1'b0);
        check_register(coef_address(subarray, b, k));
        write_expect(coef_address(subarray, b, k), 32'h155, 4'hF, 1'b1);
        write_expect(coef_address(subarray, b, k), 32'h200, 4'hF, 1'b1);
        read_expect(coef_address(subarray, live_beam(b), k), 32'(k == 0 ? -77 : 77) & 32'h3FF);
      end
    if (NUM_BEAMS < MAP_BEAMS) begin
      write_expect(delay_address(4), 32'hFFF1_0305, 4'hF, 1'b0);
      read_expect(delay_address(4), 32'h0000_0305);
      write_expect(delay_address(4), 32'h1111_1111, 4'b1100, 1'b0);
      read_expect(delay_address(4), 32'h0000_0305);
      write_expect(ADDR_SHIFT, 32'h0707_0103, 4'hF, 1'b0);
      read_expect(ADDR_SHIFT, 32'h0000_0103);
      write_expect(ADDR_SHIFT, 32'h0202_0202, 4'b1100, 1'b0);
      read_expect(ADDR_SHIFT, 32'h0000_0103);
      write_expect(ADDR_CLIP, ~BEAM_BITS, 4'hF, 1'b0);
      check_register(ADDR_CLIP);
      write_expect(ADDR_SHIFT, 32'h0000_0004, 4'hF, 1'b0);
    end

    // lock
    write_expect(ADDR_CTRL, 32'h0, 4'hF, 1'b0);
    read_expect(ADDR_CTRL, 32'h0);
    write_expect(ADDR_CTRL, 32'h1, 4'b0000, 1'b0);
    read_expect(ADDR_CTRL, 32'h0);
    write_expect(ADDR_CTRL, 32'h1, 4'hF, 1'b0);
    read_expect(ADDR_CTRL, 32'h3);
    write_expect(ADDR_SHIFT, 32'h0, 4'hF, 1'b1);
    write_expect(ADDR_SHIFT, 32'h0, 4'h0, 1'b1);
    write_expect(ADDR_SHIFT, 32'h0, 4'b1100, 1'b1);
    write_expect(delay_address(2), 32'h0, 4'hF, 1'b1);
    write_expect(delay_address(2), 32'h0, 4'b1100, 1'b1);
    write_expect(coef_address(3, live_beam(2), 0), 32'h0, 4'hF, 1'b1);
    write_expect(ADDR_CTRL, 32'h0, 4'hF, 1'b1);
    write_expect(ADDR_CTRL, 32'h1, 4'hF, 1'b1);
    read_expect(ADDR_SHIFT, 32'h0000_0004);
    strobe_at_phase(6, 1'b1);
    wait_edges(LOCK_RELEASE_EDGE + 4);
    read_expect(ADDR_CTRL, STROBE_BIT);
    read_expect(ADDR_SWAP_COUNT, 32'h1);
    write_expect(ADDR_SHIFT, 32'h0001_0203, 4'hF, 1'b0);
    read_expect(ADDR_SHIFT, live_fields(32'h0001_0203));
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_STATUS, 32'h0);
    drain();
  endtask

  task automatic set_live_settings();
    write_delays(0, 12, 33, 240, 1);
    write_delays(7, 0, 2, 99, 150);
    write_shifts(2, 0, 4, 1);
    write_coefficients(3, 0, 300);
    write_coefficients(10, live_beam(2), -410);
    commit_and_strobe(1'b0);
  endtask

  task automatic check_reset_values();
    read_expect(ADDR_CTRL, 32'h0);
    read_expect(ADDR_SWAP_COUNT, 32'h0);
    read_expect(ADDR_SHIFT, 32'h0);
    for (int i = 0; i < NUM_SUBARRAYS; i++)
      read_expect(delay_address(i), 32'h0);
    for (int k = 0; k < NUM_COEFS; k++) begin
      read_expect(coef_address(3, 0, k), 32'h0);
      read_expect(coef_address(10, live_beam(2), k), 32'h0);
      read_expect(coef_address(random_range(0, 11), random_range(0, NUM_BEAMS - 1), k), 32'h0);
    end
  endtask

  task automatic test_resets();
    logic [31:0] rdata;
    bit error;
    bit done;
    data_mode = 0;
    power_up();
    set_live_settings();
    wait_edges(120);

    // core reset alone, mid-traffic, then an access in its first cycle
    core_reset_pulse(CORE_RESET_MIN_NS);
    check_register(ADDR_SHIFT);
    wait_edges(200);
    check_reset_values();
    wait_edges(60);

    // long core reset: STATUS, and core-side accesses end at once
    set_live_settings();
    fork
      core_reset_pulse(200.0);
      begin
        #(STATUS_SETTLE_NS + 5.0);
        read_expect(ADDR_STATUS, 32'h1);
        check_register(ADDR_SHIFT);
        write_register(ADDR_SHIFT, 32'h4);
        check_register(coef_address(5, MAP_BEAMS - 1, 1));
        write_register(coef_address(5, MAP_BEAMS - 1, 1), 32'h10);
        read_expect(ADDR_ID, ID_VALUE);
      end
    join
    wait_core_running();
    #(STATUS_SETTLE_NS + 5.0);
    read_expect(ADDR_STATUS, 32'h0);
    wait_edges(100);

    // APB reset alone, mid-traffic and mid-transfer, then an access in its first cycle
    set_live_settings();
    write_delays(0, 40, 41, 42, 43);
    write_register(ADDR_CTRL, 32'h1);
    strobe_at_phase(5, 1'b1);
    fork
      begin
        bit abandoned_error;
        logic [31:0] abandoned_rdata;
        bit abandoned_done;
        apb_transfer(1'b1, delay_address(5), 32'h0102_0304, 4'hF, abandoned_error, abandoned_rdata, abandoned_done);
        if (abandoned_done)
          fail("transfer across an APB reset completed");
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        #2;
        presetn = 1'b0;
        #(APB_RESET_MIN_NS);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    check_register(delay_address(0));
    wait_edges(ABANDON_EDGES);
    check_register(delay_address(5));
    check_register(ADDR_SWAP_COUNT);
    wait_edges(100);

    // both resets together at their minimum lengths
    fork
      core_reset_pulse(CORE_RESET_MIN_NS);
      apb_reset_pulse(APB_RESET_MIN_NS);
    join
    check_register(ADDR_CTRL);
    wait_edges(100);
    check_reset_values();
    drain();
  endtask

  // Core reset at one step of a transfer, then wait until both sides see the core running
  task automatic reset_across(logic [11:0] address, bit write, logic [31:0] wdata, bit refused, real offset_ns);
    fork
      if (refused)
        write_expect(address, wdata, 4'hF, 1'b1);
      else if (write)
        write_register(address, wdata);
      else
        check_register(address);
      begin
        @(posedge pclk);
        #(offset_ns);
        rst_n = 1'b0;
        #(CORE_RESET_MIN_NS);
        rst_n = 1'b1;
      end
    join
    wait_core_running();
    #(STATUS_SETTLE_NS + 10.0);
  endtask

  // DR-5: a core reset at each step of a read, a write and a refused write
  task automatic test_reset_access();
    real offset_ns;
    logic [11:0] address;
    data_mode = 0;
    power_up();
    for (int step = 0; step < 24; step++) begin
      write_register(ADDR_SHIFT, 32'h0403_0201);
      write_register(delay_address(4), 32'(step + 1));
      offset_ns = 1.0 + 3.3 * step;
      reset_across(step % 2 ? ADDR_SHIFT : delay_address(4), 1'b0, 32'd0, 1'b0, offset_ns);
    end
    check_reset_values();

    // A write left pending by the reset must not land once the core runs again.
    for (int step = 0; step < 24; step++) begin
      address = step % 2 ? coef_address(6, 1, 2) : delay_address(4);
      offset_ns = 1.0 + 3.3 * step;
      reset_across(address, 1'b1, step % 2 ? 32'd300 : 32'h7856_3412, 1'b0, offset_ns);
      read_expect(address, 32'h0);
    end

    // A refused write ends with PSLVERR whatever the reset does to the response.
    for (int step = 0; step < 24; step++) begin
      address = step % 2 ? coef_address(6, 1, 0) : delay_address(4);
      offset_ns = 1.0 + 3.3 * step;
      reset_across(address, 1'b1, step % 2 ? 32'h200 : 32'h0000_F100, 1'b1, offset_ns);
      read_expect(address, 32'h0);
    end
    check_reset_values();
    drain();
  endtask

  // Minimum-length resets, alone and together, from the start state given on the command line
  task automatic test_reset_lengths();
    data_mode = 0;
    #2.6;
    fork
      begin
        rst_n = 1'b0;
        #(CORE_RESET_MIN_NS);
        rst_n = 1'b1;
      end
      begin
        presetn = 1'b0;
        #(APB_RESET_MIN_NS);
        presetn = 1'b1;
      end
    join
    wait_core_running();
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_REVISION, REVISION_VALUE);
    check_reset_values();
    set_live_settings();
    wait_edges(100);
    core_reset_pulse(CORE_RESET_MIN_NS);
    check_register(ADDR_SHIFT);
    wait_edges(120);
    read_expect(ADDR_CTRL, 32'h0);
    set_live_settings();
    apb_reset_pulse(APB_RESET_MIN_NS);
    check_register(ADDR_SHIFT);
    read_expect(ADDR_CTRL, STROBE_BIT);
    wait_edges(100);
    fork
      core_reset_pulse(CORE_RESET_MIN_NS);
      apb_reset_pulse(APB_RESET_MIN_NS);
    join
    check_register(ADDR_SHIFT);
    wait_edges(150);
    read_expect(ADDR_CTRL, 32'h0);
    drain();
  endtask

  // One beam at shift 0 and the others at shift 4, where full scale on all twelve subarrays gives 6144
  task automatic test_clip_beams();
    int beam0_edge;
    logic [31:0] flag;
    clip_setup();
    for (int beam = 0; beam < NUM_BEAMS; beam++) begin
      flag = 32'(1) << beam;
      write_shifts(beam == 0 ? 0 : 4, beam == 1 ? 0 : 4, beam == 2 ? 0 : 4, beam == 3 ? 0 : 4);
      commit_and_strobe(beam % 2);
      clear_clip();

      // one subarray not valid, so the saturated pairs are not valid either
      valid_enable[(beam + 5) % NUM_SUBARRAYS] = 1'b0;
      set_levels(2047);
      wait_edges(12);
      set_levels(0);
      wait_edges(6);
      valid_enable = '1;
      wait_edges(EGRESS_EDGE + 8);
      read_expect(ADDR_CLIP, 32'h0);

      // both signs, then one sample in either half
      full_scale_burst(2047, 10);
      read_expect(ADDR_CLIP, flag);
      read_expect(ADDR_CLIP, flag);
      clear_clip();
      full_scale_burst(-2048, 10);
      read_expect(ADDR_CLIP, flag);
      clear_clip();
      for (int half = 0; half < 2; half++) begin
        pulse_level = (half == beam % 2) ? 2047 : -2048;
        pulse_soon(half, beam0_edge);
        wait_edges(EGRESS_EDGE + 8);
        check_pulse_egress(beam0_edge, half, flag[NUM_BEAMS-1:0]);
        read_expect(ADDR_CLIP, flag);
        clear_clip();
      end
    end

    // every beam at once
    write_shifts(0, 0, 0, 0);
    commit_and_strobe(1'b0);
    full_scale_burst(-2048, 4);
    read_expect(ADDR_CLIP, BEAM_BITS);
    drain();
  endtask

  // Scaled sums one code either side of both limits, at shift 0 and at shift 1
  task automatic test_clip_near();
    int sum;
    int half;
    int code;
    bit clipped;
    logic [15:0] sample;
    int target[NUM_SUBARRAYS];
    clip_setup();
    for (int b = 0; b < NUM_BEAMS; b++)
      write_register(coef_address(0, b, 0), 32'(NEAR_CODE));
    for (int shift = 0; shift < 2; shift++) begin
      write_shifts(shift, shift, shift, shift);
      commit_and_strobe(shift % 2);
      half = (shift == 0) ? 0 : (1 << (shift - 1));
      for (int side = 0; side < 4; side++) begin
        case (side)
          0: sum = (32768 << shift) - half - 1;
          1: sum = (32768 << shift) - half;
          2: sum = -(32768 << shift) - half;
          default: sum = -(32768 << shift) - half - 1;
        endcase
        code = scale(sum, shift);
        clipped = clips(sum, shift);
        if (clipped != (side % 2 == 1) || code < -32769 || code > 32768)
          fail($sformatf("sum %0d at shift %0d scales to %0d", sum, shift, code));
        if (!near_levels(sum)) begin
          fail($sformatf("no inputs give sum %0d", sum));
          continue;
        end

        // subarray 0 settles first, then the others step together and the sum never passes its target
        target = level;
        set_levels(0);
        level[0] = target[0];
        wait_edges(8);
        level = target;
        wait_edges(EGRESS_EDGE + 8);
        @(negedge clk);
        sample = 16'(combine(sum, shift));
        for (int b = 0; b < NUM_BEAMS; b++)
          if (egress_valid[b] !== 1'b1 || egress_data[32*b +: 32] !== {sample, sample})
            fail($sformatf("beam %0d: sum %0d at shift %0d shows %08h, expected %04h twice", b, sum, shift,
                           egress_data[32*b +: 32], sample));
        // subarray 0 answers one sample ahead of the others, so it also steps down last
        set_levels(0);
        level[0] = target[0];
        wait_edges(8);
        level[0] = 0;
        wait_edges(EGRESS_EDGE + 8);
        read_expect(ADDR_CLIP, clipped ? BEAM_BITS : 32'h0);
        if (clipped)
          clear_clip();
      end
    end
    drain();
  endtask

  task automatic test_clip_clear();
    clip_setup();
    full_scale_burst(2047, 6);
    read_expect(ADDR_CLIP, BEAM_BITS);
    read_expect(ADDR_CLIP, BEAM_BITS);

    // one flag at a time, and a one on a clear flag sets nothing
    write_expect(ADDR_CLIP, 32'h1, 4'hF, 1'b0);
    read_expect(ADDR_CLIP, BEAM_BITS & 32'hE);
    write_expect(ADDR_CLIP, 32'h4, 4'hF, 1'b0);
    read_expect(ADDR_CLIP, BEAM_BITS & 32'hA);
    write_expect(ADDR_CLIP, 32'h8, 4'hF, 1'b0);
    read_expect(ADDR_CLIP, BEAM_BITS & 32'h2);
    write_expect(ADDR_CLIP, 32'h5, 4'hF, 1'b0);
    read_expect(ADDR_CLIP, BEAM_BITS & 32'h2);
    write_expect(ADDR_CLIP, 32'h2, 4'hF, 1'b0);
    read_expect(ADDR_CLIP, 32'h0);

    // byte 0 alone decides, and bits above the beams clear nothing
    full_scale_burst(-2048, 6);
    read_expect(ADDR_CLIP, BEAM_BITS);
    write_expect(ADDR_CLIP, 32'hFFFF_FFFF, 4'b1110, 1'b0);
    read_expect(ADDR_CLIP, BEAM_BITS);
    write_expect(ADDR_CLIP, 32'hFFFF_FFFF, 4'b0000, 1'b0);
    read_expect(ADDR_CLIP, BEAM_BITS);
    write_expect(ADDR_CLIP, 32'hFFFF_FFF0, 4'hF, 1'b0);
    read_expect(ADDR_CLIP, BEAM_BITS);
    write_expect(ADDR_CLIP, 32'hFFFF_FF05, 4'b0001, 1'b0);
    read_expect(ADDR_CLIP, BEAM_BITS & 32'hA);
    write_expect(ADDR_CLIP, 32'h0000_000A, 4'b0001, 1'b0);
    read_expect(ADDR_CLIP, 32'h0);
    write_expect(ADDR_CLIP, 32'h0, 4'hF, 1'b0);
    read_expect(ADDR_CLIP, 32'h0);
    drain();
  endtask

  // The read's execute edge comes from the SWAP_COUNT sweep. A flag set on edge E is seen by a read
  // that executes after E.
  task automatic test_clip_latency();
    int reference;
    int execute_edge;
    int beam0_edge;
    logic [31:0] rdata;
    logic [31:0] expected;
    bit error;
    clip_setup();
    calibrate_access();
    for (int offset = -3; offset <= 1; offset++)
      for (int half = 0; half < 2; half++) begin
        clear_clip();
        pulse_level = half ? -2048 : 2047;
        wait_timing_edge(reference);
        execute_edge = reference + read_lag;
        beam0_edge = execute_edge + offset;
        schedule_pulse(beam0_edge, half);
        read_register(ADDR_CLIP, rdata, error);
        expected = '0;
        for (int b = 0; b < NUM_BEAMS; b++)
          expected[b] = (beam0_edge + beam_lag(b) < execute_edge);
        if (error || rdata !== expected)
          fail($sformatf("pulse %0d edges from the read's execute edge, half %0d: read %s %08h, expected %08h",
                         offset, half, error ? "PSLVERR" : "OKAY", rdata, expected));
        wait_until_edge(beam0_edge + 4);
        check_pulse_egress(beam0_edge, half, '1);
        read_expect(ADDR_CLIP, BEAM_BITS);
      end
    drain();
  endtask

  // The clear's execute edge comes from the commit sweep. A clip on the clearing edge or later
  // leaves its flag set.
  task automatic test_clip_clear_cycle();
    int reference;
    int execute_edge;
    int beam0_edge;
    int set_edge;
    logic [31:0] expected;
    clip_setup();
    calibrate_access();
    for (int offset = -2; offset <= 1; offset++)
      for (int half = 0; half < 2; half++) begin
        pulse_level = half ? 2047 : -2048;
        pulse_soon(!half, set_edge);
        wait_edges(EGRESS_EDGE + 8);
        read_expect(ADDR_CLIP, BEAM_BITS);
        wait_timing_edge(reference);
        execute_edge = reference + write_lag;
        beam0_edge = execute_edge + offset;
        schedule_pulse(beam0_edge, half);
        write_expect(ADDR_CLIP, 32'hF, 4'hF, 1'b0);
        wait_until_edge(beam0_edge + 4);
        check_pulse_egress(beam0_edge, half, '1);
        expected = '0;
        for (int b = 0; b < NUM_BEAMS; b++)
          expected[b] = (beam0_edge + beam_lag(b) >= execute_edge);
        read_expect(ADDR_CLIP, expected);
      end
    clear_clip();
    drain();
  endtask

  // CLIP is status, not a shadow, so its clear is taken while LOCKED
  task automatic test_clip_locked();
    int reference;
    logic [31:0] count;
    bit error;
    clip_setup();
    full_scale_burst(2047, 6);
    read_expect(ADDR_CLIP, BEAM_BITS);

    // commit pending
    write_expect(ADDR_CTRL, 32'h1, 4'hF, 1'b0);
    read_expect(ADDR_CTRL, 32'h3);
    write_expect(ADDR_SHIFT, 32'h1, 4'hF, 1'b1);
    write_expect(ADDR_CLIP, 32'h6, 4'hF, 1'b0);
    read_expect(ADDR_CLIP, BEAM_BITS & 32'h9);
    full_scale_burst(-2048, 6);
    read_expect(ADDR_CLIP, BEAM_BITS);
    write_expect(ADDR_CLIP, 32'hF, 4'b0001, 1'b0);
    read_expect(ADDR_CLIP, 32'h0);
    read_expect(ADDR_CTRL, 32'h3);
    strobe_at_phase(4, 1'b0);
    wait_edges(LOCK_RELEASE_EDGE + 4);
    read_expect(ADDR_CTRL, STROBE_BIT);

    // lock after a swap: the strobe comes 12 edges before the clear executes
    calibrate_access();
    full_scale_burst(2047, 6);
    write_expect(ADDR_CTRL, 32'h1, 4'hF, 1'b0);
    read_register(ADDR_SWAP_COUNT, count, error);
    wait_timing_edge(reference);
    strobe_edges.push_back(reference + write_lag - 12);
    write_expect(ADDR_CLIP, 32'hF, 4'hF, 1'b0);
    read_expect(ADDR_CLIP, 32'h0);
    read_expect(ADDR_SWAP_COUNT, count + 1);
    drain();
  endtask

  // Resets alone and together, with the flags set and level data with noise flowing
  task automatic test_clip_resets();
    logic [31:0] rdata;
    bit error;
    bit done;
    clip_setup();
    level_noise = 48;

    // APB reset alone keeps the flags
    full_scale_burst(2047, 6);
    read_expect(ADDR_CLIP, BEAM_BITS);
    apb_reset_pulse(APB_RESET_MIN_NS);
    check_register(ADDR_CLIP);
    read_expect(ADDR_CLIP, BEAM_BITS);

    // APB reset across a clear, which the core side may still complete
    fork
      begin
        apb_transfer(1'b1, ADDR_CLIP, 32'h3, 4'hF, error, rdata, done);
        if (done)
          fail("clear across an APB reset completed");
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        #2;
        presetn = 1'b0;
        #(APB_RESET_MIN_NS);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    wait_edges(ABANDON_EDGES);
    check_register(ADDR_CLIP);

    // core reset alone clears them, and clipping sets them again once the delay line has filled
    full_scale_burst(-2048, 6);
    read_expect(ADDR_CLIP, BEAM_BITS);
    core_reset_pulse(CORE_RESET_MIN_NS);
    check_register(ADDR_CLIP);
    wait_edges(100);
    read_expect(ADDR_CLIP, 32'h0);
    wait_until_edge(release_edge + EGRESS_EDGE + 2 * FILL_GROUPS + 8);
    full_scale_burst(2047, 6);
    read_expect(ADDR_CLIP, BEAM_BITS);

    // core reset while every beam clips
    set_levels(2047);
    wait_edges(20);
    core_reset_pulse(CORE_RESET_MIN_NS);
    check_register(ADDR_CLIP);
    wait_until_edge(release_edge + EGRESS_EDGE + 2 * FILL_GROUPS + 8);
    read_expect(ADDR_CLIP, BEAM_BITS);
    set_levels(0);
    wait_edges(EGRESS_EDGE + 8);
    clear_clip();

    // long core reset: CLIP answers with PSLVERR at once
    full_scale_burst(2047, 6);
    read_expect(ADDR_CLIP, BEAM_BITS);
    fork
      core_reset_pulse(200.0);
      begin
        #(STATUS_SETTLE_NS + 5.0);
        read_register(ADDR_CLIP, rdata, error);
        if (!error)
          fail("CLIP read during a core reset ended OKAY");
        write_expect(ADDR_CLIP, 32'hF, 4'hF, 1'b1);
      end
    join
    wait_core_running();
    #(STATUS_SETTLE_NS + 5.0);
    read_expect(ADDR_CLIP, 32'h0);

    // both resets together
    wait_until_edge(release_edge + EGRESS_EDGE + 2 * FILL_GROUPS + 8);
    full_scale_burst(-2048, 6);
    read_expect(ADDR_CLIP, BEAM_BITS);
    fork
      core_reset_pulse(CORE_RESET_MIN_NS);
      apb_reset_pulse(APB_RESET_MIN_NS);
    join
    check_register(ADDR_CLIP);
    wait_edges(100);
    read_expect(ADDR_CLIP, 32'h0);
    drain();
  endtask

  // STROBE STATUS
  task automatic clear_strobe();
    write_expect(ADDR_CTRL, STROBE_BIT, 4'hF, 1'b0);
    read_expect(ADDR_CTRL, 32'h0);
  endtask

  // One strobe some edges from now, then wait until it has set the flag
  task automatic strobe_soon(int wait_count);
    int target;
    target = edge_count + wait_count;
    strobe_edges.push_back(target);
    wait_until_edge(target + 2);
  endtask

  task automatic expect_ctrl(logic [31:0] value, string what);
    logic [31:0] rdata;
    bit error;
    read_register(ADDR_CTRL, rdata, error);
    if (error || rdata !== value)
      fail($sformatf("%s: CTRL read %s %08h, expected %08h", what, error ? "PSLVERR" : "OKAY", rdata, value));
  endtask

  task automatic test_strobe_flag();
    logic [31:0] rdata;
    bit error;
    data_mode = 0;
    power_up();

    // revision fields and reset value
    read_register(ADDR_REVISION, rdata, error);
    if (error || rdata[31:12] !== '0 || rdata[11:8] !== 4'(REVISION_METAL) || rdata[7:4] !== 4'(REVISION_MAJOR)
        || rdata[3:0] !== 4'(REVISION_MINOR))
      fail($sformatf("REVISION read %s %08h, expected METAL %0d MAJOR %0d MINOR %0d", error ? "PSLVERR" : "OKAY", rdata,
                     REVISION_METAL, REVISION_MAJOR, REVISION_MINOR));
    read_expect(ADDR_CTRL, 32'h0);

    // a strobe with nothing to commit
    strobe_soon(6);
    read_expect(ADDR_CTRL, STROBE_BIT);
    read_expect(ADDR_CTRL, STROBE_BIT);
    read_expect(ADDR_SWAP_COUNT, 32'h0);

    // writes that leave it set
    write_expect(ADDR_CTRL, 32'h0, 4'hF, 1'b0);
    read_expect(ADDR_CTRL, STROBE_BIT);
    write_expect(ADDR_CTRL, 32'hFFFF_FFFA, 4'hF, 1'b0);
    read_expect(ADDR_CTRL, STROBE_BIT);
    write_expect(ADDR_CTRL, 32'hFFFF_FFFF, 4'b1110, 1'b0);
    read_expect(ADDR_CTRL, STROBE_BIT);
    write_expect(ADDR_CTRL, 32'hFFFF_FFFF, 4'b0000, 1'b0);
    read_expect(ADDR_CTRL, STROBE_BIT);
    read_expect(ADDR_SWAP_COUNT, 32'h0);

    // byte 0 alone clears, and a clear of a clear flag sets nothing
    write_expect(ADDR_CTRL, 32'hFFFF_FF04, 4'b0001, 1'b0);
    read_expect(ADDR_CTRL, 32'h0);
    write_expect(ADDR_CTRL, STROBE_BIT, 4'hF, 1'b0);
    read_expect(ADDR_CTRL, 32'h0);

    // strobe held high: a clear while it is high leaves the flag set
    strobe_hold = 1'b1;
    wait_edges(6);
    write_expect(ADDR_CTRL, STROBE_BIT, 4'hF, 1'b0);
    read_expect(ADDR_CTRL, STROBE_BIT);
    strobe_hold = 1'b0;
    wait_edges(2);
    read_expect(ADDR_CTRL, STROBE_BIT);
    clear_strobe();

    // held high over a commit: the first edge swaps, every edge sets the flag
    write_expect(ADDR_CTRL, 32'h1, 4'hF, 1'b0);
    read_expect(ADDR_CTRL, 32'h3);
    strobe_hold = 1'b1;
    wait_edges(12);
    strobe_hold = 1'b0;
    wait_edges(LOCK_RELEASE_EDGE + 4);
    read_expect(ADDR_SWAP_COUNT, 32'h1);
    read_expect(ADDR_CTRL, STROBE_BIT);
    clear_strobe();
    read_expect(ADDR_REVISION, REVISION_VALUE);
    drain();
  endtask

  // Every CTRL write is refused while LOCKED, the clear included
  task automatic test_strobe_locked();
    int reference;
    logic [31:0] count;
    bit error;
    data_mode = 0;
    power_up();
    calibrate_access();
    strobe_soon(4);
    read_expect(ADDR_CTRL, STROBE_BIT);

    // commit pending
    write_expect(ADDR_CTRL, 32'h1, 4'hF, 1'b0);
    read_expect(ADDR_CTRL, 32'h7);
    write_expect(ADDR_CTRL, STROBE_BIT, 4'hF, 1'b1);
    write_expect(ADDR_CTRL, STROBE_BIT, 4'b0001, 1'b1);
    write_expect(ADDR_CTRL, STROBE_BIT | 32'h1, 4'hF, 1'b1);
    write_expect(ADDR_CTRL, 32'h0, 4'b0000, 1'b1);
    read_expect(ADDR_CTRL, 32'h7);

    // lock after the swap: the strobe comes 12 edges before the clear executes
    read_register(ADDR_SWAP_COUNT, count, error);
    wait_timing_edge(reference);
    strobe_edges.push_back(reference + write_lag - 12);
    write_expect(ADDR_CTRL, STROBE_BIT, 4'hF, 1'b1);
    read_expect(ADDR_CTRL, STROBE_BIT);
    read_expect(ADDR_SWAP_COUNT, count + 1);

    // commit and clear in one write, then the swap sets the flag again
    write_expect(ADDR_CTRL, STROBE_BIT | 32'h1, 4'hF, 1'b0);
    read_expect(ADDR_CTRL, 32'h3);
    strobe_soon(4);
    read_expect(ADDR_CTRL, STROBE_BIT);
    read_expect(ADDR_SWAP_COUNT, count + 2);
    clear_strobe();
    drain();
  endtask

  // The clear's execute edge comes from the commit sweep, the read's from the SWAP_COUNT sweep.
  // A clear on edge E takes the strobes sampled up to E - 2, and a read on E returns them.
  task automatic test_strobe_clear_cycle();
    int reference;
    int execute_edge;
    logic [31:0] rdata;
    logic [31:0] expected;
    bit error;
    data_mode = 0;
    power_up();
    calibrate_access();

    for (int offset = -3; offset <= 1; offset++)
      for (int set_before = 0; set_before < 2; set_before++) begin
        write_expect(ADDR_CTRL, STROBE_BIT, 4'hF, 1'b0);
        if (set_before)
          strobe_soon(2);
        read_expect(ADDR_CTRL, set_before ? STROBE_BIT : 32'h0);
        wait_timing_edge(reference);
        execute_edge = reference + write_lag;
        strobe_edges.push_back(execute_edge + offset);
        write_expect(ADDR_CTRL, STROBE_BIT, 4'hF, 1'b0);
        wait_until_edge(execute_edge + offset + 2);
        expect_ctrl((offset >= -1) ? STROBE_BIT : 32'h0, $sformatf("strobe %0d edges from the clear", offset));
      end

    // with a commit pending the same strobe swaps, so COMMIT clears as STROBE rises
    for (int offset = -3; offset <= 1; offset++)
      for (int pending = 0; pending < 2; pending++) begin
        write_expect(ADDR_CTRL, pending ? (STROBE_BIT | 32'h1) : STROBE_BIT, 4'hF, 1'b0);
        read_expect(ADDR_CTRL, pending ? 32'h3 : 32'h0);
        wait_timing_edge(reference);
        execute_edge = reference + read_lag;
        strobe_edges.push_back(execute_edge + offset);
        read_register(ADDR_CTRL, rdata, error);
        if (offset <= -2)
          expected = pending ? (STROBE_BIT | 32'h2) : STROBE_BIT;
        else
          expected = pending ? 32'h3 : 32'h0;
        if (error || rdata !== expected)
          fail($sformatf("strobe %0d edges from the read, commit %0d: CTRL read %s %08h, expected %08h", offset, pending,
                         error ? "PSLVERR" : "OKAY", rdata, expected));
        wait_until_edge(execute_edge + offset + LOCK_RELEASE_EDGE + 2);
        read_expect(ADDR_CTRL, STROBE_BIT);
      end
    clear_strobe();
    drain();
  endtask

  // Resets alone and together, with strobes and data flowing
  task automatic test_strobe_resets();
    logic [31:0] rdata;
    bit error;
    bit done;
    real offset_ns;
    data_mode = 0;
    power_up();
    set_live_settings();
    read_expect(ADDR_CTRL, STROBE_BIT);

    // APB reset alone keeps the flag, then a read and a clear in the first cycle after it
    strobe_percent = 4;
    wait_edges(60);
    apb_reset_pulse(APB_RESET_MIN_NS);
    check_register(ADDR_CTRL);
    strobe_percent = 0;
    apb_reset_pulse(APB_RESET_MIN_NS);
    read_expect(ADDR_CTRL, STROBE_BIT);
    apb_reset_pulse(APB_RESET_MIN_NS);
    write_expect(ADDR_CTRL, STROBE_BIT, 4'hF, 1'b0);
    read_expect(ADDR_CTRL, 32'h0);

    // APB reset at each step of a clear, which the core side may still complete
    for (int step = 0; step < 12; step++) begin
      strobe_soon(2);
      fork
        begin
          apb_transfer(1'b1, ADDR_CTRL, STROBE_BIT, 4'hF, error, rdata, done);
          if (done)
            fail("clear across an APB reset completed");
        end
        begin
          @(posedge pclk);
          #(1.0 + 3.5 * step);
          presetn = 1'b0;
          #(APB_RESET_MIN_NS);
          @(negedge pclk);
          presetn = 1'b1;
        end
      join
      wait_edges(ABANDON_EDGES);
      check_register(ADDR_CTRL);
    end

    // core reset alone in mid-traffic clears the flag, then a read in the first cycle after it
    strobe_soon(2);
    strobe_percent = 4;
    wait_edges(60);
    strobe_percent = 0;
    core_reset_pulse(CORE_RESET_MIN_NS);
    check_register(ADDR_CTRL);
    wait_edges(100);
    read_expect(ADDR_CTRL, 32'h0);

    // a clear in the first cycle after the core reset, with strobes from the units' first edges
    strobe_soon(2);
    release_strobes.push_back(STROBE_FIRST_EDGE);
    release_strobes.push_back(STROBE_FIRST_EDGE + 1);
    core_reset_pulse(CORE_RESET_MIN_NS);
    apb_transfer(1'b1, ADDR_CTRL, STROBE_BIT, 4'hF, error, rdata, done);
    wait_edges(20);
    check_register(ADDR_CTRL);
    wait_edges(60);
    read_expect(ADDR_CTRL, error ? STROBE_BIT : 32'h0);
    release_strobes.delete();

    // strobes before edge R + 4 set nothing, the one on the units' release edge included
    strobe_soon(2);
    release_strobes.push_back(1);
    release_strobes.push_back(2);
    core_reset_pulse(CORE_RESET_MIN_NS);
    wait_core_running();
    #(STATUS_SETTLE_NS + 10.0);
    read_expect(ADDR_CTRL, 32'h0);
    release_strobes.delete();
    release_strobes.push_back(UNIT_RELEASE_EDGE);
    core_reset_pulse(CORE_RESET_MIN_NS);
    wait_core_running();
    #(STATUS_SETTLE_NS + 10.0);
    read_expect(ADDR_CTRL, 32'h0);
    release_strobes.delete();

    // both resets together
    strobe_soon(2);
    read_expect(ADDR_CTRL, STROBE_BIT);
    fork
      core_reset_pulse(CORE_RESET_MIN_NS);
      apb_reset_pulse(APB_RESET_MIN_NS);
    join
    check_register(ADDR_CTRL);
    wait_edges(100);
    read_expect(ADDR_CTRL, 32'h0);

    // core reset at each step of a clear, taken or refused
    for (int step = 0; step < 12; step++) begin
      strobe_soon(2);
      if (step % 2)
        write_expect(ADDR_CTRL, 32'h1, 4'hF, 1'b0);
      offset_ns = 1.0 + 6.6 * step;
      reset_across(ADDR_CTRL, 1'b1, STROBE_BIT, step % 2, offset_ns);
      read_expect(ADDR_CTRL, 32'h0);
    end
    drain();
  endtask

  // Strobes, commits, reads and clears at random over live traffic
  // A commit that meets strobes leaves one timeline for each strobe that may have swapped, and
  // only a later read or a changed setting tells them apart, so one write in four commits.
  task automatic test_strobe_traffic();
    int first;
    int length;
    logic [31:0] wdata;
    logic [3:0] strobe;
    data_mode = 0;
    power_up();
    random_update(4, 4);
    commit_and_strobe(1'b0);
    for (int round = 0; round < 60; round++) begin
      strobe_percent = (round % 20 < 10) ? 0 : 3;
      case (random_range(0, 6))
        0: strobe_edges.push_back(edge_count + random_range(2, 80));
        1: begin
          first = edge_count + random_range(2, 60);
          length = random_range(2, 6);
          for (int e = 0; e < length; e++)
            strobe_edges.push_back(first + e);
        end
        2, 3: begin
          wdata = next_random();
          if (random_range(0, 3) != 0)
            wdata[CTRL_COMMIT] = 1'b0;
          strobe = (random_range(0, 3) == 0) ? 4'(next_random()) : 4'hF;
          write_register(ADDR_CTRL, wdata, strobe);
        end
        4: begin
          check_register(ADDR_CTRL);
          check_register(ADDR_SWAP_COUNT);
        end
        5: random_update(1, 1);
        default: wait_edges(random_range(0, 60));
      endcase
    end

    // a last swap once every scheduled strobe has passed, then the flag is set and clears
    strobe_percent = 0;
    wait_edges(100);
    strobe_soon(2);
    wait_edges(LOCK_RELEASE_EDGE + 4);
    read_expect(ADDR_CTRL, STROBE_BIT);
    clear_strobe();
    drain();
  endtask

  // MAIN
  // +test= takes one test or a list split by commas. Each test in a list starts from its own power-up
  // and takes the seed plus its place in the list, so that a list repeats the runs of its tests.
  function automatic void split_tests(string text, ref string names[$]);
    int start;
    start = 0;
    for (int n = 0; n <= text.len(); n++)
      if (n == text.len() || text.getc(n) == ",") begin
        if (n > start)
          names.push_back(text.substr(start, n - 1));
        start = n + 1;
      end
  endfunction

  task automatic reset_stimulus();
    data_mode = 0;
    valid_enable = '1;
    drop_subarray.delete();
    drop_pair.delete();
    strobe_hold = 1'b0;
    strobe_edges.delete();
    release_strobes.delete();
    strobe_percent = 0;
    set_levels(0);
    level_noise = 0;
    pulse_samples.delete();
    pulse_level = 2047;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "steered": test_steered();
      "delays": test_delays();
      "saturation": test_saturation();
      "valid": test_valid();
      "swap_update": test_swap_update();
      "swap_phase": test_swap_phase();
      "swap_a4": test_swap_a4();
      "coefficients": test_coefficients();
      "registers": test_registers();
      "resets": test_resets();
      "reset_access": test_reset_access();
      "reset_lengths": test_reset_lengths();
      "clip_beams": test_clip_beams();
      "clip_near": test_clip_near();
      "clip_clear": test_clip_clear();
      "clip_latency": test_clip_latency();
      "clip_clear_cycle": test_clip_clear_cycle();
      "clip_locked": test_clip_locked();
      "clip_resets": test_clip_resets();
      "strobe_flag": test_strobe_flag();
      "strobe_locked": test_strobe_locked();
      "strobe_clear_cycle": test_strobe_clear_cycle();
      "strobe_resets": test_strobe_resets();
      "strobe_traffic": test_strobe_traffic();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string names[$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    split_tests(test_name, names);
    if (names.size() == 0)
      fail("no test named");
    foreach (names[n]) begin
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed + n) * 64'h0000_0100_0000_01B3);
      repeat (4)
        void'(next_random());
      $display("test %s seed %0d clk %0.3f ns", names[n], seed + n, clk_period_ns);
      reset_stimulus();
      run_test(names[n]);
    end

    $display("%0d edges, %0d pairs checked, core-side accesses %0d OKAY and %0d PSLVERR, at most %0d candidate timelines",
             edge_count, checked_pairs, core_okay, core_errors, most_candidates);
    if (checked_pairs == 0)
      fail("nothing was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  // The coefficient run makes about 800 register accesses, so it gets longer.
  initial begin
    string text;
    string names[$];
    real limit_ns;
    text = "workload";
    void'($value$plusargs("test=%s", text));
    split_tests(text, names);
    limit_ns = 0.0;
    foreach (names[n])
      limit_ns += (names[n] == "coefficients") ? 90000.0 : 60000.0;
    if (limit_ns == 0.0)
      limit_ns = 60000.0;
    #(limit_ns);
    fail($sformatf("watchdog: the run did not finish in %0.0f us", limit_ns / 1000.0));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
