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
  localparam int RECORD_EDGES = 16384;
  localparam int PRINT_LIMIT = 12;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [287:0] ingress_data = '0;
  logic [11:0] ingress_valid = '0;
  logic sym_strobe = 1'b0;
  wire [127:0] egress_data;
  wire [3:0] egress_valid;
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

  dbf_top dut (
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
  int data_mode = 0;                    // 0 random, 1 full-scale runs, 2 small
  logic [11:0] valid_enable = '1;
  int drop_subarray[$];
  int drop_pair[$];
  bit strobe_hold = 1'b0;
  int strobe_edges[$];
  int run_length[NUM_SUBARRAYS];
  int run_level[NUM_SUBARRAYS];

  initial
    foreach (run_length[i]) begin
      run_length[i] = 0;
      run_level[i] = 0;
    end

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
      ingress_data[24*i +: 12] = next_sample(i);
      ingress_data[24*i+12 +: 12] = next_sample(i);
    end
    sym_strobe = strobe_hold;
    foreach (strobe_edges[n])
      if (strobe_edges[n] == next_edge)
        sym_strobe = 1'b1;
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
      if (candidates[0].access_applied)
        fail($sformatf("%s 0x%03h data %08h strobe %04b: expected %s rdata %08h, seen %s rdata %08h",
                       access_write ? "write" : "read", access_address, access_wdata, access_strobe,
                       candidates[0].access_error ? "PSLVERR" : "OKAY", candidates[0].access_rdata,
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
    wait_edges(200);
    steady_to = edge_count - 1;
    steady_from = release_edge + EGRESS_EDGE + 2 * FILL_GROUPS + 8;
    report_figures(steady_from, steady_to);
  endtask

  task automatic test_delays();
    int pattern[4];
    data_mode = 0;
    power_up();
    write_coefficients(0, 0, 200);
    write_coefficients(3, 1, -300);
    write_coefficients(6, 3, 90);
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
      write_register(coef_address(i, 2, 2), 32'd511);
      write_register(coef_address(i, 3, 1), 32'd511);
    end
    write_shifts(0, 1, 2, 3);
    commit_and_strobe(1'b0);
    wait_edges(350);
    write_shifts(4, 3, 0, 4);
    write_register(coef_address(0, 2, 2), 32'd0);
    write_register(coef_address(0, 3, 0), 32'h201);
    commit_and_strobe(1'b1);
    wait_edges(250);
    data_mode = 0;
    wait_edges(100);
    drain();
  endtask

  task automatic test_valid();
    int base;
    data_mode = 0;
    power_up();
    write_delays(5, 0, 1, 2, 7);
    write_delays(8, 3, 0, 240, 4);
    write_coefficients(5, 1, 171);
    write_coefficients(5, 2, 171);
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

    // four-beam update with the strobe high on every cycle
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
    write_coefficients(2, 3, -300);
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
  // a = -341 and -342, and round 1 a = 418 and -418, whose a2 is 341. The last round is random.
  function automatic int round_code(int round, int subarray, int beam);
    case (round)
      0: return ((subarray + beam) % 2) ? -342 : -341;
      1: return ((subarray + beam) % 2) ? -418 : 418;
      default: return random_range(-511, 511);
    endcase
  endfunction

  task automatic test_coefficients();
    int code[NUM_SUBARRAYS][NUM_BEAMS];
    data_mode = 0;
    power_up();

    // new a, a2, a4 and delays on every subarray and beam at each swap
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < NUM_SUBARRAYS; i++) begin
        for (int b = 0; b < NUM_BEAMS; b++) begin
          code[i][b] = round_code(round, i, b);
          write_coefficients(i, b, code[i][b]);
        end
        write_delays(i, random_range(0, MAX_DELAY), random_range(0, MAX_DELAY), random_range(0, MAX_DELAY),
                     random_range(0, MAX_DELAY));
      end

      // read back all 144 COEF registers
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
    logic [11:0] unmapped[12] = '{12'h014, 12'h0FC, 12'h130, 12'h1FC, 12'h20C, 12'h23C, 12'h4FC, 12'h500, 12'hFFC, 12'h101, 12'h002, 12'h20E};
    int illegal_delays[4] = '{241, 251, 252, 255};
    data_mode = 0;
    power_up();

    // reset values and read-only registers
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_STATUS, 32'h0);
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
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_SWAP_COUNT, 32'h0);

    // unmapped addresses
    foreach (unmapped[n]) begin
      read_register(unmapped[n], rdata, error);
      write_expect(unmapped[n], 32'hFFFF_FFFF, 4'hF, 1'b1);
    end

    // byte strobes
    write_expect(ADDR_SHIFT, 32'h0403_0201, 4'b0101, 1'b0);
    read_expect(ADDR_SHIFT, 32'h0003_0001);
    write_expect(ADDR_SHIFT, 32'h0403_0201, 4'b1010, 1'b0);
    read_expect(ADDR_SHIFT, 32'h0403_0201);
    write_expect(ADDR_SHIFT, 32'hFFFF_FFFF, 4'b0000, 1'b0);
    read_expect(ADDR_SHIFT, 32'h0403_0201);
    write_expect(ADDR_SHIFT, 32'hF8F8_F8FC, 4'hF, 1'b0);
    read_expect(ADDR_SHIFT, 32'h0000_0004);
    write_expect(delay_address(7), 32'hF0EF_0102, 4'b0011, 1'b0);
    read_expect(delay_address(7), 32'h0000_0102);
    write_expect(delay_address(7), 32'hF0EF_0000, 4'b1100, 1'b0);
    read_expect(delay_address(7), 32'hF0EF_0102);
    write_expect(coef_address(3, 2, 0), 32'hFFFF_FF55, 4'b0001, 1'b0);
    read_expect(coef_address(3, 2, 0), 32'h0000_0055);
    write_expect(coef_address(3, 2, 0), 32'hFFFF_FEFF, 4'b0010, 1'b0);
    read_expect(coef_address(3, 2, 0), 32'h0000_0255);
    write_expect(coef_address(11, 3, 2), 32'hFFFF_FDFF, 4'hF, 1'b0);
    read_expect(coef_address(11, 3, 2), 32'h0000_01FF);

    // DR-6 delay and shift limits on beams 1 and 3
    write_expect(delay_address(2), 32'h00F0_00F0, 4'hF, 1'b0);
    foreach (illegal_delays[n]) begin
      int code;
      code = illegal_delays[n];
      write_expect(delay_address(2), {8'd0, 8'(code), 8'd0, 8'd0}, 4'hF, 1'b1);
      write_expect(delay_address(2), {8'(code), 8'd0, 8'd0, 8'd0}, 4'b1000, 1'b1);
      read_expect(delay_address(2), 32'h00F0_00F0);
    end
    for (int code = 5; code <= 7; code++)
      for (int b = 0; b < NUM_BEAMS; b++) begin
        write_expect(ADDR_SHIFT, 32'(code) << (8 * b), 4'hF, 1'b1);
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

    // lock
    write_expect(ADDR_CTRL, 32'h0, 4'hF, 1'b0);
    read_expect(ADDR_CTRL, 32'h0);
    write_expect(ADDR_CTRL, 32'h1, 4'b0000, 1'b0);
    read_expect(ADDR_CTRL, 32'h0);
    write_expect(ADDR_CTRL, 32'h1, 4'hF, 1'b0);
    read_expect(ADDR_CTRL, 32'h3);
    write_expect(ADDR_SHIFT, 32'h0, 4'hF, 1'b1);
    write_expect(ADDR_SHIFT, 32'h0, 4'h0, 1'b1);
    write_expect(delay_address(2), 32'h0, 4'hF, 1'b1);
    write_expect(coef_address(3, 2, 0), 32'h0, 4'hF, 1'b1);
    write_expect(ADDR_CTRL, 32'h0, 4'hF, 1'b1);
    write_expect(ADDR_CTRL, 32'h1, 4'hF, 1'b1);
    read_expect(ADDR_SHIFT, 32'h0000_0004);
    strobe_at_phase(6, 1'b1);
    wait_edges(LOCK_RELEASE_EDGE + 4);
    read_expect(ADDR_CTRL, 32'h0);
    read_expect(ADDR_SWAP_COUNT, 32'h1);
    write_expect(ADDR_SHIFT, 32'h0001_0203, 4'hF, 1'b0);
    read_expect(ADDR_SHIFT, 32'h0001_0203);
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_STATUS, 32'h0);
    drain();
  endtask

  task automatic set_live_settings();
    write_delays(0, 12, 33, 240, 1);
    write_delays(7, 0, 2, 99, 150);
    write_shifts(2, 0, 4, 1);
    write_coefficients(3, 0, 300);
    write_coefficients(10, 2, -410);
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
      read_expect(coef_address(10, 2, k), 32'h0);
      read_expect(coef_address(random_range(0, 11), random_range(0, 3), k), 32'h0);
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
    check_reset_values();
    set_live_settings();
    wait_edges(100);
    core_reset_pulse(CORE_RESET_MIN_NS);
    check_register(ADDR_SHIFT);
    wait_edges(120);
    set_live_settings();
    apb_reset_pulse(APB_RESET_MIN_NS);
    check_register(ADDR_SHIFT);
    wait_edges(100);
    fork
      core_reset_pulse(CORE_RESET_MIN_NS);
      apb_reset_pulse(APB_RESET_MIN_NS);
    join
    check_register(ADDR_SHIFT);
    wait_edges(150);
    drain();
  endtask

  // MAIN
  initial begin
    real limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    repeat (4)
      void'(next_random());
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, clk_period_ns);

    case (test_name)
      "workload": test_workload();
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase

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
  initial begin
    real limit_ns;
    limit_ns = 60000.0;

    // The coefficient run makes about 600 register accesses, so it gets longer.
    if ($test$plusargs("test=coefficients"))
      limit_ns = 90000.0;
    #(limit_ns);
    fail($sformatf("watchdog: the run did not finish in %0.0f us", limit_ns / 1000.0));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
