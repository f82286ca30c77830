`timescale 1ns/1ps

module dbf_reset_x_tb;
  import dbf_pkg::NUM_BEAMS;

  // BENCH LIMITS
  localparam real CLK_PERIOD_NS = 0.714;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.3;
  localparam real CORE_RESET_NS = 20.0;        // shortest rst_n pulse
  localparam real APB_RESET_NS = 30.0;         // shortest presetn pulse
  localparam int CORE_RESET_EDGES = 3;         // units leave reset on edge R + 3
  localparam int IDLE_EDGES = 200;             // ingress valid stays low this long after a release
  localparam int RUN_EDGES = 1200;             // core edges watched after each release
  localparam real WATCHDOG_NS = 20000.0;
  localparam real POWER_ON_EDGE_NS = 0.1;      // ahead of the first clk and pclk edges
  localparam int APB_WAIT_LIMIT = 200;
  localparam int PRINT_LIMIT = 16;
  localparam int CASES = 5;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_SWAP_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_SHIFT = 12'h010;
  localparam logic [11:0] ADDR_DELAY = 12'h100;
  localparam logic [11:0] ADDR_COEF = 12'h200;

  // PORTS
  // Both resets are low from time zero by their declarations, so with +power_on=level no
  // reset edge is seen and the asynchronous clears act only from the first clock edge.
  // With +power_on=edge they start unknown and fall before the first clock edge instead.
  // The two differ because an unknown reset at a clock edge takes the else branch of the
  // registers, which can hide a missing reset.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [287:0] ingress_data;
  logic [11:0] ingress_valid;
  logic sym_strobe;
  wire [32*NUM_BEAMS-1:0] egress_data;
  wire [NUM_BEAMS-1:0] egress_valid;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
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

  // TILE FLAGS
  logic [NUM_BEAMS-1:0] tile_valid [12];
  logic [NUM_BEAMS-1:0] tile_swap [12];

  assign tile_valid[0] = dut.u_tile_0.out_valid;
  assign tile_valid[1] = dut.u_tile_1.out_valid;
  assign tile_valid[2] = dut.u_tile_2.out_valid;
  assign tile_valid[3] = dut.u_tile_3.out_valid;
  assign tile_valid[4] = dut.u_tile_4.out_valid;
  assign tile_valid[5] = dut.u_tile_5.out_valid;
  assign tile_valid[6] = dut.u_tile_6.out_valid;
  assign tile_valid[7] = dut.u_tile_7.out_valid;
  assign tile_valid[8] = dut.u_tile_8.out_valid;
  assign tile_valid[9] = dut.u_tile_9.out_valid;
  assign tile_valid[10] = dut.u_tile_10.out_valid;
  assign tile_valid[11] = dut.u_tile_11.out_valid;

  assign tile_swap[0] = dut.u_tile_0.out_swap;
  assign tile_swap[1] = dut.u_tile_1.out_swap;
  assign tile_swap[2] = dut.u_tile_2.out_swap;
  assign tile_swap[3] = dut.u_tile_3.out_swap;
  assign tile_swap[4] = dut.u_tile_4.out_swap;
  assign tile_swap[5] = dut.u_tile_5.out_swap;
  assign tile_swap[6] = dut.u_tile_6.out_swap;
  assign tile_swap[7] = dut.u_tile_7.out_swap;
  assign tile_swap[8] = dut.u_tile_8.out_swap;
  assign tile_swap[9] = dut.u_tile_9.out_swap;
  assign tile_swap[10] = dut.u_tile_10.out_swap;
  assign tile_swap[11] = dut.u_tile_11.out_swap;

  // CLOCKS
  initial
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      pclk = ~pclk;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  // CASE RECORDS
  string case_name [CASES];
  int case_core_edges [CASES];
  int case_apb_edges [CASES];
  int case_unknown [CASES];
  int case_accesses [CASES];
  int case_errors [CASES];
  logic [NUM_BEAMS-1:0] case_egress_seen [CASES];
  logic [12*NUM_BEAMS-1:0] case_swap_seen [CASES];
  int case_pready [CASES];
  int case_pslverr [CASES];
  int current_case = -1;
  int unknown_total = 0;
  int printed = 0;

  // RESET TRACKING
  // Edge R is the first clk edge that samples rst_n high after its latest fall, and P the
  // first pclk edge that samples presetn high. Checking starts on R and P of the power-on
  // reset and never stops, so it also covers every later reset and its release.
  int edge_count = 0;
  int pclk_count = 0;
  int release_edge = 0;
  int apb_release_edge = 0;
  bit core_in_reset = 1'b1;
  bit apb_in_reset = 1'b1;
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;

  always @(negedge rst_n)
    core_in_reset = 1'b1;

  always @(negedge presetn)
    apb_in_reset = 1'b1;

  // X CHECK
  function automatic void report_unknown(string signal, string value, string clock_edge);
    unknown_total++;
    if (current_case >= 0)
      case_unknown[current_case]++;
    if (printed < PRINT_LIMIT)
      $error("unknown %s = %s at %0.3f ns, %s, %s", signal, value, $realtime, clock_edge,
             current_case >= 0 ? case_name[current_case] : "power-on");
    else if (printed == PRINT_LIMIT)
      $display("reset_x: further unknown values not printed");
    printed++;
  endfunction

  function automatic void check_core_outputs();
    string where;
    where = $sformatf("clk edge %0d (R+%0d)", edge_count, edge_count - release_edge);
    if ($isunknown(egress_valid))
      report_unknown("egress_valid", $sformatf("%b", egress_valid), where);
    for (int tile = 0; tile < 12; tile++) begin
      if ($isunknown(tile_valid[tile]))
        report_unknown($sformatf("u_tile_%0d.out_valid", tile), $sformatf("%b", tile_valid[tile]), where);
      if ($isunknown(tile_swap[tile]))
        report_unknown($sformatf("u_tile_%0d.out_swap", tile), $sformatf("%b", tile_swap[tile]), where);
    end
  endfunction

  // pready and pslverr are checked in every cycle, with or without a transfer, because the
  // register file drives both from reset registers.
  function automatic void check_apb_outputs(string where);
    if ($isunknown(pready))
      report_unknown("pready", $sformatf("%b", pready), where);
    if ($isunknown(pslverr))
      report_unknown("pslverr", $sformatf("%b", pslverr), where);
  endfunction

  // Power-on figures: the last edges before checking at which an output was still unknown.
  int core_unknown_edge = 0;
  real core_unknown_ns = 0.0;
  int apb_unknown_edge = 0;
  real apb_unknown_ns = 0.0;

  function automatic bit core_outputs_unknown();
    bit unknown;
    unknown = $isunknown(egress_valid);
    for (int tile = 0; tile < 12; tile++)
      unknown |= $isunknown(tile_valid[tile]) || $isunknown(tile_swap[tile]);
    return unknown;
  endfunction

  always @(posedge clk) begin
    edge_count++;
    if (!core_checking && core_outputs_unknown()) begin
      core_unknown_edge = edge_count;
      core_unknown_ns = $realtime;
    end
    if (core_in_reset && rst_n === 1'b1) begin
      core_in_reset = 1'b0;
      release_edge = edge_count;
      core_checking = 1'b1;
    end
    if (core_checking) begin
      check_core_outputs();
      if (current_case >= 0) begin
        case_core_edges[current_case]++;
        case_egress_seen[current_case] |= egress_valid;
        for (int tile = 0; tile < 12; tile++)
          case_swap_seen[current_case][NUM_BEAMS*tile +: NUM_BEAMS] |= tile_swap[tile];
      end
    end
    if (apb_checking)
      check_apb_outputs($sformatf("clk edge %0d (R+%0d)", edge_count, edge_count - release_edge));
  end

  always @(posedge pclk) begin
    pclk_count++;
    if (!apb_checking && $isunknown({pready, pslverr})) begin
      apb_unknown_edge = pclk_count;
      apb_unknown_ns = $realtime;
    end
    if (apb_in_reset && presetn === 1'b1) begin
      apb_in_reset = 1'b0;
      apb_release_edge = pclk_count;
      apb_checking = 1'b1;
    end
    if (apb_checking) begin
      check_apb_outputs($sformatf("pclk edge %0d (P+%0d)", pclk_count, pclk_count - apb_release_edge));
      if (current_case >= 0) begin
        case_apb_edges[current_case]++;
        case_pready[current_case] += (pready === 1'b1);
        case_pslverr[current_case] += (pslverr === 1'b1);
      end
    end
  end

  // INGRESS AND STROBE
  // The inputs are unknown on every edge up to R + 3, on which the core ignores them, so
  // that any path from them into the control outputs shows.
  bit strobe_request = 1'b0;

  always @(negedge clk) begin
    if (core_in_reset || edge_count + 1 <= release_edge + CORE_RESET_EDGES) begin
      ingress_data = 'x;
      ingress_valid = 'x;
      sym_strobe = 1'bx;
    end else begin
      for (int i = 0; i < 12; i++) begin
        ingress_data[24*i +: 24] = 24'(next_random());
        ingress_valid[i] = edge_count + 1 > release_edge + IDLE_EDGES && (next_random() % 64) != 0;
      end
      sym_strobe = strobe_request;
      strobe_request = 1'b0;
    end
  end

  // APB REQUESTER
  // A transfer in flight when presetn falls is dropped, as the requester is reset with it.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waits;
    bit done;
    rdata = 'x;
    error = 1'bx;
    done = 1'b0;
    waits = 0;

    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? wdata : 32'(next_random());
    pstrb = write ? 4'hF : 4'h0;
    pprot = 3'(next_random());

    @(posedge pclk);
    #1;
    penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (presetn !== 1'b1)
        break;
      if (pready === 1'b1) begin
        error = pslverr;
        rdata = prdata;
        done = 1'b1;
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        $error("no pready after %0d pclk cycles, address 0x%03h", waits, address);
        if (current_case >= 0)
          case_errors[current_case]++;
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
    if (done && current_case >= 0)
      case_accesses[current_case]++;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, wdata, rdata, error);
  endtask

  task automatic apb_read(logic [11:0] address);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b0, address, 32'd0, rdata, error);
  endtask

  // The bench's own settings must read back, or the run has not reached the tiles.
  task automatic apb_read_expect(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b0, address, 32'd0, rdata, error);
    if (error !== 1'b0 || rdata !== value) begin
      $error("read 0x%03h gave pslverr %b data %h, expected OKAY %h", address, error, rdata, value);
      if (current_case >= 0)
        case_errors[current_case]++;
    end
  endtask

  function automatic logic [11:0] coef_address(int subarray, int beam, int coef);
    return ADDR_COEF + 12'(64 * subarray + 16 * beam + 4 * coef);
  endfunction

  // SEQUENCES
  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  // New settings for one subarray and beam, committed and swapped by a strobe, so that the
  // swap flags run through the delay line, the tiles and the combiner. DELAY reads back the
  // fields of the beams that the build has.
  localparam logic [31:0] DELAY_SETTING = 32'h0311_40F0;
  localparam logic [31:0] DELAY_FIELDS = 32'((64'd1 << (8 * NUM_BEAMS)) - 1);

  task automatic update_and_swap(int subarray, int beam);
    apb_write(ADDR_DELAY + 12'(4 * subarray), DELAY_SETTING);
    apb_write(coef_address(subarray, beam, 0), 32'd100);
    apb_write(coef_address(subarray, beam, 1), 32'd20);
    apb_write(coef_address(subarray, beam, 2), 32'd1);
    apb_write(ADDR_SHIFT, 32'h0001_0203);
    apb_write(ADDR_CTRL, 32'd1);
    wait_edges(5);
    strobe_request = 1'b1;
    wait_edges(40);
    apb_read(ADDR_SWAP_COUNT);

    // the strobe that swapped leaves STROBE set
    apb_read_expect(ADDR_CTRL, 32'd4);
    apb_read_expect(ADDR_DELAY + 12'(4 * subarray), DELAY_SETTING & DELAY_FIELDS);
    apb_read_expect(coef_address(subarray, beam, 0), 32'd100);
  endtask

  // Traffic and register accesses after a release, from its first cycle on.
  task automatic run_after_release();
    int stop_edge;
    stop_edge = edge_count + RUN_EDGES;
    apb_read(ADDR_CTRL);
    apb_read(ADDR_ID);
    apb_read(ADDR_STATUS);
    update_and_swap(next_random() % 12, next_random() % NUM_BEAMS);
    apb_read(coef_address(next_random() % 12, next_random() % NUM_BEAMS, 0));
    apb_read(ADDR_DELAY + 12'(4 * (next_random() % 12)));
    apb_write(12'h3FC, 32'd0);
    while (edge_count < stop_edge)
      apb_read(ADDR_STATUS);
  endtask

  task automatic begin_case(int index, string name);
    current_case = index;
    case_name[index] = name;
  endtask

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse();
    presetn = 1'b0;
    #(APB_RESET_NS);
    presetn = 1'b1;
  endtask

  // A core-side read goes out, and the resets fall in one of its first cycles, at a
  // random phase of both clocks.
  task automatic reset_during_read(bit core, bit apb, real core_delay_ns);
    real offset_ns;
    offset_ns = PCLK_PERIOD_NS * (next_random() % 4) + 0.01 * (next_random() % 1000);
    fork
      apb_read(coef_address(next_random() % 12, next_random() % NUM_BEAMS, 1));
      begin
        @(posedge penable);
        #(offset_ns);
        fork
          if (core) begin
            #(core_delay_ns);
            core_reset_pulse();
          end
          if (apb)
            apb_reset_pulse();
        join
      end
    join
  endtask

  initial begin
    #(WATCHDOG_NS);
    $error("reset_x: run did not finish within %0.0f ns", WATCHDOG_NS);
    $finish;
  end

  // CASES
  initial begin
    int seed;
    string power_on;
    if ($value$plusargs("seed=%d", seed))
      random_state ^= longint'(seed) * 64'h9E37_79B9_7F4A_7C15;
    ingress_data = 'x;
    ingress_valid = 'x;
    sym_strobe = 1'bx;
    foreach (case_name[n]) begin
      case_name[n] = "";
      case_core_edges[n] = 0;
      case_apb_edges[n] = 0;
      case_unknown[n] = 0;
      case_accesses[n] = 0;
      case_errors[n] = 0;
      case_egress_seen[n] = '0;
      case_swap_seen[n] = '0;
      case_pready[n] = 0;
      case_pslverr[n] = 0;
    end

    // POWER-ON
    if (!$value$plusargs("power_on=%s", power_on))
      power_on = "level";
    if (power_on == "edge") begin
      begin_case(0, "power-on, both resets falling before the first clock edge");
      rst_n = 1'bx;
      presetn = 1'bx;
      #(POWER_ON_EDGE_NS);
      rst_n = 1'b0;
      presetn = 1'b0;
    end else if (power_on == "level") begin
      begin_case(0, "power-on, both resets low from time zero");
    end else begin
      $error("reset_x: +power_on=%s is neither level nor edge", power_on);
      $finish;
    end
    fork
      #(CORE_RESET_NS) rst_n = 1'b1;
      #(APB_RESET_NS) presetn = 1'b1;
    join
    run_after_release();

    // LATER RESETS

    begin_case(1, "core reset alone, in traffic and a read");
    reset_during_read(1'b1, 1'b0, 0.0);
    run_after_release();

    begin_case(2, "APB reset alone, in traffic and a read");
    reset_during_read(1'b0, 1'b1, 0.0);
    run_after_release();

    begin_case(3, "both resets together, in traffic and a read");
    reset_during_read(1'b1, 1'b1, 0.0);
    run_after_release();

    begin_case(4, "both resets overlapping, presetn released first");
    reset_during_read(1'b1, 1'b1, 15.0);
    run_after_release();

    finish_run();
  end

  // A case that never raised every control output has not shown them known in both states.
  task automatic finish_run();
    int failed;
    bit exercised;
    failed = 0;
    $display("reset_x: %0d beams", NUM_BEAMS);
    $display("reset_x: power-on, core outputs last unknown at %s, APB outputs at %s",
             core_unknown_edge == 0 ? "no clk edge" : $sformatf("clk edge %0d (%0.3f ns)", core_unknown_edge, core_unknown_ns),
             apb_unknown_edge == 0 ? "no pclk edge" : $sformatf("pclk edge %0d (%0.3f ns)", apb_unknown_edge, apb_unknown_ns));
    for (int n = 0; n < CASES; n++) begin
      exercised = case_egress_seen[n] === '1 && case_swap_seen[n] === '1 && case_pready[n] > 0 && case_pslverr[n] > 0;
      $display("reset_x: %s: %s, checked on %0d clk and %0d pclk edges, %0d transfers, %0d unknown, egress_valid high %b, out_swap high %0d of %0d, pready %0d, pslverr %0d",
               case_name[n], (case_unknown[n] == 0 && case_errors[n] == 0 && exercised) ? "PASS" : "FAIL",
               case_core_edges[n], case_apb_edges[n], case_accesses[n], case_unknown[n],
               case_egress_seen[n], $countones(case_swap_seen[n]), 12 * NUM_BEAMS, case_pready[n], case_pslverr[n]);
      if (!exercised)
        $error("reset_x: %s left a control output untoggled", case_name[n]);
      if (case_unknown[n] != 0 || case_errors[n] != 0 || !exercised)
        failed++;
    end
    if (failed != 0 || unknown_total != 0)
      $error("reset_x: FAIL, %0d unknown control outputs, %0d of %0d cases failed", unknown_total, failed, CASES);
    else
      $display("reset_x: PASS, no unknown control output in %0d cases", CASES);
    $finish;
  endtask

endmodule
