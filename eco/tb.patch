--- a/tb/dbf_model_pkg.sv
+++ b/tb/dbf_model_pkg.sv
@@ -25,6 +25,7 @@
   localparam logic [11:0] ADDR_CTRL = 12'h008;
   localparam logic [11:0] ADDR_SWAP_COUNT = 12'h00C;
   localparam logic [11:0] ADDR_SHIFT = 12'h010;
+  localparam logic [11:0] ADDR_CLIP = 12'h014;
   localparam logic [11:0] ADDR_DELAY = 12'h100;
   localparam logic [11:0] ADDR_COEF = 12'h200;
 
@@ -66,14 +67,22 @@
     return int'(value & ~mask);
   endfunction
 
-  function automatic int combine(int sum, int shift);
+  function automatic int scale(int sum, int shift);
     int half;
     half = (shift == 0) ? 0 : (1 << (shift - 1));
-    return saturate(longint'((sum + half) >>> shift), 16);
+    return (sum + half) >>> shift;
+  endfunction
+
+  function automatic int combine(int sum, int shift);
+    return saturate(longint'(scale(sum, shift)), 16);
+  endfunction
+
+  function automatic bit clips(int sum, int shift);
+    return scale(sum, shift) != combine(sum, shift);
   endfunction
 
   // ADDRESS DECODE
-  typedef enum int {REG_NONE, REG_ID, REG_STATUS, REG_CTRL, REG_SWAP_COUNT, REG_SHIFT, REG_DELAY, REG_COEF} register_kind_t;
+  typedef enum int {REG_NONE, REG_ID, REG_STATUS, REG_CTRL, REG_SWAP_COUNT, REG_SHIFT, REG_CLIP, REG_DELAY, REG_COEF} register_kind_t;
 
   function automatic register_kind_t decode(logic [11:0] address, output int subarray, output int beam, output int coef);
     int offset;
@@ -88,6 +97,7 @@
       ADDR_CTRL: return REG_CTRL;
       ADDR_SWAP_COUNT: return REG_SWAP_COUNT;
       ADDR_SHIFT: return REG_SHIFT;
+      ADDR_CLIP: return REG_CLIP;
       default: ;
     endcase
     if (address >= ADDR_DELAY && address < ADDR_DELAY + 4 * NUM_SUBARRAYS) begin
@@ -106,7 +116,7 @@
   endfunction
 
   function automatic bit is_core_register(register_kind_t kind);
-    return kind inside {REG_CTRL, REG_SWAP_COUNT, REG_SHIFT, REG_DELAY, REG_COEF};
+    return kind inside {REG_CTRL, REG_SWAP_COUNT, REG_SHIFT, REG_CLIP, REG_DELAY, REG_COEF};
   endfunction
 
   // INGRESS HISTORY
@@ -149,6 +159,7 @@
     int lock_release;
     int count_edge;
     int swap_count;
+    logic [NUM_BEAMS-1:0] clip_flags;
 
     // active and next settings
     int delay_active[NUM_SUBARRAYS][NUM_BEAMS];
@@ -172,6 +183,7 @@
     // expected egress, by output pair
     logic [31:0] expect_data[NUM_BEAMS][EXPECT_DEPTH];
     bit expect_valid[NUM_BEAMS][EXPECT_DEPTH];
+    bit expect_clip[NUM_BEAMS][EXPECT_DEPTH];
     int groups_done;
 
     // what this candidate did with the open register access
@@ -227,7 +239,9 @@
       foreach (expect_data[b, p]) begin
         expect_data[b][p] = '0;
         expect_valid[b][p] = 1'b0;
+        expect_clip[b][p] = 1'b0;
       end
+      clip_flags = '0;
       commit = 1'b0;
       locked = 1'b0;
       lock_release = 0;
@@ -252,6 +266,7 @@
       other.lock_release = lock_release;
       other.count_edge = count_edge;
       other.swap_count = swap_count;
+      other.clip_flags = clip_flags;
       other.delay_active = delay_active;
       other.coef_active = coef_active;
       other.shift_active = shift_active;
@@ -269,6 +284,7 @@
       other.window_valid_history = window_valid_history;
       other.expect_data = expect_data;
       other.expect_valid = expect_valid;
+      other.expect_clip = expect_clip;
       other.groups_done = groups_done;
       other.access_applied = access_applied;
       other.access_error = access_error;
@@ -285,6 +301,8 @@
         return 1'b0;
       if (commit != other.commit || locked != other.locked || swap_count != other.swap_count)
         return 1'b0;
+      if (clip_flags != other.clip_flags)
+        return 1'b0;
       if (locked && lock_release != other.lock_release)
         return 1'b0;
       if (count_edge != other.count_edge && (count_edge >= 0 || other.count_edge >= 0))
@@ -319,6 +337,7 @@
       case (kind)
         REG_CTRL: value = {30'd0, locked, commit};
         REG_SWAP_COUNT: value = 32'(swap_count & 16'hFFFF);
+        REG_CLIP: value = 32'(clip_flags);
         REG_SHIFT:
           for (int b = 0; b < NUM_BEAMS; b++)
             value[8*b +: 3] = 3'(shift_shadow[b]);
@@ -340,6 +359,13 @@
         mask[8*byte_index +: 8] = {8{strobe[byte_index]}};
       if (kind == REG_SWAP_COUNT || !is_core_register(kind))
         return 1'b1;
+
+      // CLIP is status, so it takes its clear while locked
+      if (kind == REG_CLIP) begin
+        if (strobe[0])
+          clip_flags = clip_flags & ~wdata[NUM_BEAMS-1:0];
+        return 1'b0;
+      end
       if (locked)
         return 1'b1;
       value = (read_register(kind, subarray, beam, coef) & ~mask) | (wdata & mask);
@@ -423,6 +449,14 @@
 
       if (t >= GROUP_READY_EDGE && ((t - GROUP_READY_EDGE) % 2) == 0)
         compute_group((t - GROUP_READY_EDGE) / 2);
+
+      // A clear applied after the previous edge loses to a clip on this one.
+      for (int b = 0; b < NUM_BEAMS; b++) begin
+        int pair;
+        pair = egress_pair(edge_number, b);
+        if (pair >= 0 && pair < 2 * groups_done && expect_clip[b][pair % EXPECT_DEPTH])
+          clip_flags[b] = 1'b1;
+      end
     endfunction
 
     // DATAPATH FOR ONE GROUP
@@ -534,6 +568,7 @@
           slot = (2 * group + h) % EXPECT_DEPTH;
           expect_valid[b][slot] = beam_valid[h];
           expect_data[b][slot] = beam_valid[h] ? {16'(egress[2*h+1]), 16'(egress[2*h])} : 32'd0;
+          expect_clip[b][slot] = beam_valid[h] && (clips(sum[2*h], shift_active[b]) || clips(sum[2*h+1], shift_active[b]));
         end
       end
       groups_done = group + 1;
@@ -544,10 +579,15 @@
       return release_edge + EGRESS_EDGE + pair + ((beam % 2) ? ODD_BEAM_LAG : 0);
     endfunction
 
+    // Output pair of beam b that leaves egress on the given edge, negative before the first.
+    function int egress_pair(int edge_number, int beam);
+      return edge_number - release_edge - EGRESS_EDGE - ((beam % 2) ? ODD_BEAM_LAG : 0);
+    endfunction
+
     // Expected egress after the given edge. Returns 0 when no pair is due yet.
     function bit expected(int edge_number, int beam, output logic [31:0] data, output bit valid);
       int pair;
-      pair = edge_number - release_edge - EGRESS_EDGE - ((beam % 2) ? ODD_BEAM_LAG : 0);
+      pair = egress_pair(edge_number, beam);
       data = '0;
       valid = 1'b0;
       if (!running || pair < 0)
--- a/tb/dbf_tb.sv
+++ b/tb/dbf_tb.sv
@@ -136,6 +136,7 @@
   real last_reset_fall_ns = 0.0;
   real last_reset_rise_ns = -1000.0;
   real last_apb_reset_rise_ns = 0.0;
+  real last_clk_rise_ns = 0.0;
   logic [287:0] sampled_data = '0;
   logic [11:0] sampled_valid = '0;
   bit sampled_strobe = 1'b0;
@@ -222,6 +223,7 @@
 
   always @(posedge clk) begin
     edge_count++;
+    last_clk_rise_ns = $realtime;
     sampled_data = ingress_data;
     sampled_valid = ingress_valid;
     sampled_strobe = sym_strobe;
@@ -292,7 +294,7 @@
   endfunction
 
   // STIMULUS
-  int data_mode = 0;                    // 0 random, 1 full-scale runs, 2 small
+  int data_mode = 0;                    // 0 random, 1 full-scale runs, 2 small, 3 levels and pulses
   logic [11:0] valid_enable = '1;
   int drop_subarray[$];
   int drop_pair[$];
@@ -301,12 +303,28 @@
   int run_length[NUM_SUBARRAYS];
   int run_level[NUM_SUBARRAYS];
 
+  int level[NUM_SUBARRAYS] = '{default: 0};
+  int level_noise = 0;
+  int pulse_samples[$];                 // sample numbers counted from edge R
+  int pulse_level = 2047;
+
   initial
     foreach (run_length[i]) begin
       run_length[i] = 0;
       run_level[i] = 0;
     end
 
+  function automatic logic [11:0] scripted_sample(int subarray, int sample);
+    int value;
+    foreach (pulse_samples[n])
+      if (pulse_samples[n] == sample)
+        return 12'(pulse_level);
+    value = level[subarray];
+    if (level_noise > 0)
+      value = saturate(longint'(value + random_range(-level_noise, level_noise)), 12);
+    return 12'(value);
+  endfunction
+
   function automatic logic [11:0] next_sample(int subarray);
     case (data_mode)
       1: begin
@@ -338,8 +356,13 @@
         if (drop_pair[n] == pair && drop_subarray[n] == i)
           dropped = 1'b1;
       ingress_valid[i] = valid_enable[i] && !dropped;
-      ingress_data[24*i +: 12] = next_sample(i);
-      ingress_data[24*i+12 +: 12] = next_sample(i);
+      if (data_mode == 3) begin
+        ingress_data[24*i +: 12] = scripted_sample(i, 2 * pair);
+        ingress_data[24*i+12 +: 12] = scripted_sample(i, 2 * pair + 1);
+      end else begin
+        ingress_data[24*i +: 12] = next_sample(i);
+        ingress_data[24*i+12 +: 12] = next_sample(i);
+      end
     end
     sym_strobe = strobe_hold;
     foreach (strobe_edges[n])
@@ -347,6 +370,23 @@
         sym_strobe = 1'b1;
   endfunction
 
+  // FULL-SCALE MONITOR
+  // Last edge on which each beam showed a full-scale sample, and its half.
+  int full_scale_edge[NUM_BEAMS] = '{default: -1};
+  int full_scale_half[NUM_BEAMS] = '{default: -1};
+
+  function automatic void watch_full_scale(int edge_number);
+    logic [15:0] half;
+    for (int b = 0; b < NUM_BEAMS; b++)
+      for (int h = 0; h < 2; h++) begin
+        half = egress_data[32*b+16*h +: 16];
+        if (egress_valid[b] === 1'b1 && (half === 16'h7FFF || half === 16'h8000)) begin
+          full_scale_edge[b] = edge_number;
+          full_scale_half[b] = h;
+        end
+      end
+  endfunction
+
   always @(negedge clk) begin
     int t;
     if (!core_in_reset && started) begin
@@ -363,6 +403,7 @@
     if (access_open && access_stop_edge >= 0 && edge_count >= access_stop_edge)
       end_access();
     check_egress(edge_count);
+    watch_full_scale(edge_count);
     if (candidates.size() > most_candidates)
       most_candidates = candidates.size();
     drive_inputs(edge_count + 1);
@@ -413,6 +454,7 @@
 
   function automatic void close_core_access(bit error, logic [31:0] rdata, int waits);
     dbf_model kept[$];
+    dbf_model shown;
     bit reset_involved;
     reset_involved = access_reset_zone || access_reset_overlap;
     if (error)
@@ -429,10 +471,14 @@
       end
     end
     if (kept.size() == 0) begin
-      if (candidates[0].access_applied)
+      shown = candidates[0];
+      foreach (candidates[n])
+        if (candidates[n].access_applied && !shown.access_applied)
+          shown = candidates[n];
+      if (shown.access_applied)
         fail($sformatf("%s 0x%03h data %08h strobe %04b: expected %s rdata %08h, seen %s rdata %08h",
                        access_write ? "write" : "read", access_address, access_wdata, access_strobe,
-                       candidates[0].access_error ? "PSLVERR" : "OKAY", candidates[0].access_rdata,
+                       shown.access_error ? "PSLVERR" : "OKAY", shown.access_rdata,
                        error ? "PSLVERR" : "OKAY", rdata));
       else
         fail($sformatf("%s 0x%03h data %08h: completed %s rdata %08h before the core side could take it",
@@ -769,6 +815,217 @@
     $display("FIGURE latency_cycles %0d", worst_latency);
   endtask
 
+  // CLIP STATUS
+  localparam int NEAR_CODE = 171;               // a of subarray 0 in the near-full-scale cases
+  localparam int NEAR_SEARCH = 64;
+  localparam real TIMING_LEAD_LOW_NS = 0.12;    // lead of the next clk edge over a timing pclk edge
+  localparam real TIMING_LEAD_HIGH_NS = 0.64;
+  localparam int SWEEP_LOW = 2;
+  localparam int SWEEP_HIGH = 120;
+
+  int write_lag = -1;                           // edges from a timing pclk edge to a write's execute edge
+  int read_lag = -1;                            // the same for a read
+
+  function automatic int beam_lag(int beam);
+    return (beam % 2) ? ODD_BEAM_LAG : 0;
+  endfunction
+
+  function automatic void set_levels(int value);
+    foreach (level[i])
+      level[i] = value;
+  endfunction
+
+  task automatic report_clip();
+    logic [31:0] rdata;
+    bit error;
+    read_register(ADDR_CLIP, rdata, error);
+    $display("CLIP read %s %08h", error ? "PSLVERR" : "OKAY", rdata);
+  endtask
+
+  task automatic clear_clip();
+    write_expect(ADDR_CLIP, 32'hFFFF_FFFF, 4'hF, 1'b0);
+    read_expect(ADDR_CLIP, 32'h0);
+  endtask
+
+  // Level data with no coefficient loaded, every beam at its reset shift of 0
+  task automatic clip_setup();
+    data_mode = 3;
+    set_levels(0);
+    power_up();
+    wait_edges(EGRESS_EDGE + 2 * FILL_GROUPS + 8);
+  endtask
+
+  // The same level on every subarray for some pairs, then zero until it has left egress
+  task automatic full_scale_burst(int value, int pairs);
+    set_levels(value);
+    wait_edges(pairs);
+    set_levels(0);
+    wait_edges(EGRESS_EDGE + 8);
+  endtask
+
+  // PULSES
+  // At a = 0 and zero delay a tile is a one-sample delay, so input sample n leaves egress as output
+  // sample n + 1. A pulse is one full-scale sample on every subarray and marks one half of one pair.
+  task automatic schedule_pulse(int beam0_edge, bit high_half);
+    int pair;
+    int sample;
+    pair = beam0_edge - release_edge - EGRESS_EDGE;
+    sample = high_half ? 2 * pair : 2 * pair - 1;
+    if (release_edge + FIRST_PAIR_EDGE + sample / 2 < edge_count + 2)
+      fail($sformatf("pulse for egress edge R+%0d is due at ingress before the next cycle", beam0_edge - release_edge));
+    pulse_samples.delete();
+    pulse_samples.push_back(sample);
+    full_scale_edge = '{default: -1};
+    full_scale_half = '{default: -1};
+  endtask
+
+  task automatic pulse_soon(bit high_half, output int beam0_edge);
+    beam0_edge = edge_count + EGRESS_EDGE - FIRST_PAIR_EDGE + 4;
+    schedule_pulse(beam0_edge, high_half);
+  endtask
+
+  // The beams in the mask show the pulse on their planned edge and half, the others show no full scale.
+  task automatic check_pulse_egress(int beam0_edge, bit high_half, logic [NUM_BEAMS-1:0] mask);
+    for (int b = 0; b < NUM_BEAMS; b++) begin
+      if (mask[b] && (full_scale_edge[b] != beam0_edge + beam_lag(b) || full_scale_half[b] != int'(high_half)))
+        fail($sformatf("beam %0d: pulse planned for edge R+%0d half %0d left on R+%0d half %0d", b,
+                       beam0_edge + beam_lag(b) - release_edge, high_half, full_scale_edge[b] - release_edge, full_scale_half[b]));
+      if (!mask[b] && full_scale_edge[b] >= 0)
+        fail($sformatf("beam %0d: full scale on edge R+%0d, expected none", b, full_scale_edge[b] - release_edge));
+    end
+  endtask
+
+  // TIMED ACCESSES
+  // A transfer that starts with every clk edge well clear of the pclk edges executes a fixed number of
+  // clk edges after its start, which a sweep against an effect of known timing measures at the ports.
+  // The lead window allows for the drift of 4 ps per pclk cycle over a transfer, and the idle cycles
+  // let the acknowledge of the transfer before fall first.
+  task automatic wait_timing_edge(output int reference);
+    real lead;
+    repeat (5)
+      @(posedge pclk);
+    forever begin
+      @(posedge pclk);
+      lead = last_clk_rise_ns + clk_period_ns - $realtime;
+      if (lead > TIMING_LEAD_LOW_NS && lead < TIMING_LEAD_HIGH_NS)
+        break;
+    end
+    reference = edge_count;
+    #0.1;
+  endtask
+
+  // A strobe swaps when the commit executed on or before the edge that samples it.
+  task automatic commit_trial(int lag, output bit swapped);
+    logic [31:0] ctrl;
+    bit error;
+    int reference;
+    wait_timing_edge(reference);
+    strobe_edges.push_back(reference + lag);
+    write_expect(ADDR_CTRL, 32'h1, 4'hF, 1'b0);
+    wait_until_edge(reference + lag + 4);
+    read_register(ADDR_CTRL, ctrl, error);
+    swapped = !ctrl[0];
+    if (!swapped)
+      strobe_at_phase(2, 1'b0);
+    wait_edges(LOCK_RELEASE_EDGE + 4);
+  endtask
+
+  // The counter counts on the edge after the strobe, and a read returns the value from before its
+  // execute edge, so the read sees the new count when the strobe comes at least two edges before.
+  task automatic count_trial(int lag, output bit counted);
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    bit error;
+    int reference;
+    write_expect(ADDR_CTRL, 32'h1, 4'hF, 1'b0);
+    read_register(ADDR_SWAP_COUNT, count_before, error);
+    wait_timing_edge(reference);
+    strobe_edges.push_back(reference + lag);
+    read_register(ADDR_SWAP_COUNT, count_after, error);
+    counted = (count_after != count_before);
+    wait_until_edge(reference + lag + 2);
+    wait_edges(LOCK_RELEASE_EDGE + 4);
+  endtask
+
+  task automatic calibrate_access();
+    int low;
+    int high;
+    int middle;
+    bit hit;
+    if (write_lag >= 0 && read_lag >= 0)
+      return;
+
+    // write: the first strobe lag that swaps
+    commit_trial(SWEEP_LOW, hit);
+    if (hit)
+      fail($sformatf("commit executed within %0d edges", SWEEP_LOW));
+    commit_trial(SWEEP_HIGH, hit);
+    if (!hit)
+      fail($sformatf("commit not executed after %0d edges", SWEEP_HIGH));
+    low = SWEEP_LOW;
+    high = SWEEP_HIGH;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      commit_trial(middle, hit);
+      if (hit)
+        high = middle;
+      else
+        low = middle;
+    end
+    write_lag = high;
+
+    // read: the last strobe lag whose count it sees
+    count_trial(SWEEP_LOW, hit);
+    if (!hit)
+      fail($sformatf("read executed within %0d edges", SWEEP_LOW + 2));
+    count_trial(SWEEP_HIGH, hit);
+    if (hit)
+      fail($sformatf("read not executed after %0d edges", SWEEP_HIGH + 2));
+    low = SWEEP_LOW;
+    high = SWEEP_HIGH;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      count_trial(middle, hit);
+      if (hit)
+        low = middle;
+      else
+        high = middle;
+    end
+    read_lag = low + 2;
+    $display("timed write executes %0d edges after its timing edge, timed read %0d", write_lag, read_lag);
+  endtask
+
+  // NEAR FULL SCALE
+  // Subarray 0 runs a = NEAR_CODE with a2 = a4 = 0, so its output settles two samples after a step and
+  // may end in any quarter code. The other subarrays run a = 0 and add exactly 4x each.
+  function automatic int near_response(int x);
+    int big_x;
+    int u;
+    int v;
+    big_x = 4 * x;
+    u = saturate(longint'(big_x) + round_product(NEAR_CODE, big_x), 18);
+    v = saturate(longint'(u) + round_product(-NEAR_CODE, u), 18);
+    return saturate(longint'(v), 16);
+  endfunction
+
+  function automatic bit near_levels(int sum);
+    int others;
+    int base;
+    int rest;
+    for (int x = 1; x <= NEAR_SEARCH; x++) begin
+      if (((sum - near_response(x)) % 4) != 0)
+        continue;
+      others = (sum - near_response(x)) / 4;
+      base = others / (NUM_SUBARRAYS - 1);
+      rest = others - base * (NUM_SUBARRAYS - 1);
+      level[0] = x;
+      for (int i = 1; i < NUM_SUBARRAYS; i++)
+        level[i] = base + ((i <= (rest < 0 ? -rest : rest)) ? (rest < 0 ? -1 : 1) : 0);
+      return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
   // TESTS
   task automatic test_workload();
     int steady_from;
@@ -782,10 +1039,15 @@
       random_update(swap == 0 ? 6 : 3, swap == 0 ? 4 : 3);
       commit_and_strobe(swap % 2);
     end
+
+    // the flags read at the end come from the last settings alone
+    report_clip();
+    write_register(ADDR_CLIP, 32'hF);
     wait_edges(200);
     steady_to = edge_count - 1;
     steady_from = release_edge + EGRESS_EDGE + 2 * FILL_GROUPS + 8;
     report_figures(steady_from, steady_to);
+    report_clip();
   endtask
 
   task automatic test_delays();
@@ -845,6 +1107,7 @@
     data_mode = 0;
     wait_edges(100);
     drain();
+    report_clip();
   endtask
 
   task automatic test_valid();
@@ -1034,7 +1297,7 @@
     logic [31:0] rdata;
     bit error;
     int subarray;
-    logic [11:0] unmapped[12] = '{12'h014, 12'h0FC, 12'h130, 12'h1FC, 12'h20C, 12'h23C, 12'h4FC, 12'h500, 12'hFFC, 12'h101, 12'h002, 12'h20E};
+    logic [11:0] unmapped[12] = '{12'h018, 12'h0FC, 12'h130, 12'h1FC, 12'h20C, 12'h23C, 12'h4FC, 12'h500, 12'hFFC, 12'h101, 12'h002, 12'h20E};
     int illegal_delays[4] = '{241, 251, 252, 255};
     data_mode = 0;
     power_up();
@@ -1326,17 +1589,366 @@
     drain();
   endtask
 
+  // One beam at shift 0 and the others at shift 4, where full scale on all twelve subarrays gives 6144
+  task automatic test_clip_beams();
+    int beam0_edge;
+    logic [31:0] flag;
+    clip_setup();
+    for (int beam = 0; beam < NUM_BEAMS; beam++) begin
+      flag = 32'(1) << beam;
+      write_shifts(beam == 0 ? 0 : 4, beam == 1 ? 0 : 4, beam == 2 ? 0 : 4, beam == 3 ? 0 : 4);
+      commit_and_strobe(beam % 2);
+      clear_clip();
+
+      // one subarray not valid, so the saturated pairs are not valid either
+      valid_enable[(beam + 5) % NUM_SUBARRAYS] = 1'b0;
+      set_levels(2047);
+      wait_edges(12);
+      set_levels(0);
+      wait_edges(6);
+      valid_enable = '1;
+      wait_edges(EGRESS_EDGE + 8);
+      read_expect(ADDR_CLIP, 32'h0);
+
+      // both signs, then one sample in either half
+      full_scale_burst(2047, 10);
+      read_expect(ADDR_CLIP, flag);
+      read_expect(ADDR_CLIP, flag);
+      clear_clip();
+      full_scale_burst(-2048, 10);
+      read_expect(ADDR_CLIP, flag);
+      clear_clip();
+      for (int half = 0; half < 2; half++) begin
+        pulse_level = (half == beam % 2) ? 2047 : -2048;
+        pulse_soon(half, beam0_edge);
+        wait_edges(EGRESS_EDGE + 8);
+        check_pulse_egress(beam0_edge, half, flag[NUM_BEAMS-1:0]);
+        read_expect(ADDR_CLIP, flag);
+        clear_clip();
+      end
+    end
+
+    // every beam at once
+    write_shifts(0, 0, 0, 0);
+    commit_and_strobe(1'b0);
+    full_scale_burst(-2048, 4);
+    read_expect(ADDR_CLIP, 32'hF);
+    drain();
+  endtask
+
+  // Scaled sums one code either side of both limits, at shift 0 and at shift 1
+  task automatic test_clip_near();
+    int sum;
+    int half;
+    int code;
+    bit clipped;
+    logic [15:0] sample;
+    int target[NUM_SUBARRAYS];
+    clip_setup();
+    for (int b = 0; b < NUM_BEAMS; b++)
+      write_register(coef_address(0, b, 0), 32'(NEAR_CODE));
+    for (int shift = 0; shift < 2; shift++) begin
+      write_shifts(shift, shift, shift, shift);
+      commit_and_strobe(shift % 2);
+      half = (shift == 0) ? 0 : (1 << (shift - 1));
+      for (int side = 0; side < 4; side++) begin
+        case (side)
+          0: sum = (32768 << shift) - half - 1;
+          1: sum = (32768 << shift) - half;
+          2: sum = -(32768 << shift) - half;
+          default: sum = -(32768 << shift) - half - 1;
+        endcase
+        code = scale(sum, shift);
+        clipped = clips(sum, shift);
+        if (clipped != (side % 2 == 1) || code < -32769 || code > 32768)
+          fail($sformatf("sum %0d at shift %0d scales to %0d", sum, shift, code));
+        if (!near_levels(sum)) begin
+          fail($sformatf("no inputs give sum %0d", sum));
+          continue;
+        end
+
+        // subarray 0 settles first, then the others step together and the sum never passes its target
+        target = level;
+        set_levels(0);
+        level[0] = target[0];
+        wait_edges(8);
+        level = target;
+        wait_edges(EGRESS_EDGE + 8);
+        @(negedge clk);
+        sample = 16'(combine(sum, shift));
+        for (int b = 0; b < NUM_BEAMS; b++)
+          if (egress_valid[b] !== 1'b1 || egress_data[32*b +: 32] !== {sample, sample})
+            fail($sformatf("beam %0d: sum %0d at shift %0d shows %08h, expected %04h twice", b, sum, shift,
+                           egress_data[32*b +: 32], sample));
+        // subarray 0 answers one sample ahead of the others, so it also steps down last
+        set_levels(0);
+        level[0] = target[0];
+        wait_edges(8);
+        level[0] = 0;
+        wait_edges(EGRESS_EDGE + 8);
+        read_expect(ADDR_CLIP, clipped ? 32'hF : 32'h0);
+        if (clipped)
+          clear_clip();
+      end
+    end
+    drain();
+  endtask
+
+  task automatic test_clip_clear();
+    clip_setup();
+    full_scale_burst(2047, 6);
+    read_expect(ADDR_CLIP, 32'hF);
+    read_expect(ADDR_CLIP, 32'hF);
+
+    // one flag at a time, and a one on a clear flag sets nothing
+    write_expect(ADDR_CLIP, 32'h1, 4'hF, 1'b0);
+    read_expect(ADDR_CLIP, 32'hE);
+    write_expect(ADDR_CLIP, 32'h4, 4'hF, 1'b0);
+    read_expect(ADDR_CLIP, 32'hA);
+    write_expect(ADDR_CLIP, 32'h8, 4'hF, 1'b0);
+    read_expect(ADDR_CLIP, 32'h2);
+    write_expect(ADDR_CLIP, 32'h5, 4'hF, 1'b0);
+    read_expect(ADDR_CLIP, 32'h2);
+    write_expect(ADDR_CLIP, 32'h2, 4'hF, 1'b0);
+    read_expect(ADDR_CLIP, 32'h0);
+
+    // byte 0 alone decides, and bits above the beams clear nothing
+    full_scale_burst(-2048, 6);
+    read_expect(ADDR_CLIP, 32'hF);
+    write_expect(ADDR_CLIP, 32'hFFFF_FFFF, 4'b1110, 1'b0);
+    read_expect(ADDR_CLIP, 32'hF);
+    write_expect(ADDR_CLIP, 32'hFFFF_FFFF, 4'b0000, 1'b0);
+    read_expect(ADDR_CLIP, 32'hF);
+    write_expect(ADDR_CLIP, 32'hFFFF_FFF0, 4'hF, 1'b0);
+    read_expect(ADDR_CLIP, 32'hF);
+    write_expect(ADDR_CLIP, 32'hFFFF_FF05, 4'b0001, 1'b0);
+    read_expect(ADDR_CLIP, 32'hA);
+    write_expect(ADDR_CLIP, 32'h0000_000A, 4'b0001, 1'b0);
+    read_expect(ADDR_CLIP, 32'h0);
+    write_expect(ADDR_CLIP, 32'h0, 4'hF, 1'b0);
+    read_expect(ADDR_CLIP, 32'h0);
+    drain();
+  endtask
+
+  // The read's execute edge comes from the SWAP_COUNT sweep. A flag set on edge E is seen by a read
+  // that executes after E.
+  task automatic test_clip_latency();
+    int reference;
+    int execute_edge;
+    int beam0_edge;
+    logic [31:0] rdata;
+    logic [31:0] expected;
+    bit error;
+    clip_setup();
+    calibrate_access();
+    for (int offset = -3; offset <= 1; offset++)
+      for (int half = 0; half < 2; half++) begin
+        clear_clip();
+        pulse_level = half ? -2048 : 2047;
+        wait_timing_edge(reference);
+        execute_edge = reference + read_lag;
+        beam0_edge = execute_edge + offset;
+        schedule_pulse(beam0_edge, half);
+        read_register(ADDR_CLIP, rdata, error);
+        expected = '0;
+        for (int b = 0; b < NUM_BEAMS; b++)
+          expected[b] = (beam0_edge + beam_lag(b) < execute_edge);
+        if (error || rdata !== expected)
+          fail($sformatf("pulse %0d edges from the read's execute edge, half %0d: read %s %08h, expected %08h",
+                         offset, half, error ? "PSLVERR" : "OKAY", rdata, expected));
+        wait_until_edge(beam0_edge + 4);
+        check_pulse_egress(beam0_edge, half, '1);
+        read_expect(ADDR_CLIP, 32'hF);
+      end
+    drain();
+  endtask
+
+  // The clear's execute edge comes from the commit sweep. A clip on the clearing edge or later
+  // leaves its flag set.
+  task automatic test_clip_clear_cycle();
+    int reference;
+    int execute_edge;
+    int beam0_edge;
+    int set_edge;
+    logic [31:0] expected;
+    clip_setup();
+    calibrate_access();
+    for (int offset = -2; offset <= 1; offset++)
+      for (int half = 0; half < 2; half++) begin
+        pulse_level = half ? 2047 : -2048;
+        pulse_soon(!half, set_edge);
+        wait_edges(EGRESS_EDGE + 8);
+        read_expect(ADDR_CLIP, 32'hF);
+        wait_timing_edge(reference);
+        execute_edge = reference + write_lag;
+        beam0_edge = execute_edge + offset;
+        schedule_pulse(beam0_edge, half);
+        write_expect(ADDR_CLIP, 32'hF, 4'hF, 1'b0);
+        wait_until_edge(beam0_edge + 4);
+        check_pulse_egress(beam0_edge, half, '1);
+        expected = '0;
+        for (int b = 0; b < NUM_BEAMS; b++)
+          expected[b] = (beam0_edge + beam_lag(b) >= execute_edge);
+        read_expect(ADDR_CLIP, expected);
+      end
+    clear_clip();
+    drain();
+  endtask
+
+  // CLIP is status, not a shadow, so its clear is taken while LOCKED
+  task automatic test_clip_locked();
+    int reference;
+    logic [31:0] count;
+    bit error;
+    clip_setup();
+    full_scale_burst(2047, 6);
+    read_expect(ADDR_CLIP, 32'hF);
+
+    // commit pending
+    write_expect(ADDR_CTRL, 32'h1, 4'hF, 1'b0);
+    read_expect(ADDR_CTRL, 32'h3);
+    write_expect(ADDR_SHIFT, 32'h1, 4'hF, 1'b1);
+    write_expect(ADDR_CLIP, 32'h6, 4'hF, 1'b0);
+    read_expect(ADDR_CLIP, 32'h9);
+    full_scale_burst(-2048, 6);
+    read_expect(ADDR_CLIP, 32'hF);
+    write_expect(ADDR_CLIP, 32'hF, 4'b0001, 1'b0);
+    read_expect(ADDR_CLIP, 32'h0);
+    read_expect(ADDR_CTRL, 32'h3);
+    strobe_at_phase(4, 1'b0);
+    wait_edges(LOCK_RELEASE_EDGE + 4);
+    read_expect(ADDR_CTRL, 32'h0);
+
+    // lock after a swap: the strobe comes 12 edges before the clear executes
+    calibrate_access();
+    full_scale_burst(2047, 6);
+    write_expect(ADDR_CTRL, 32'h1, 4'hF, 1'b0);
+    read_register(ADDR_SWAP_COUNT, count, error);
+    wait_timing_edge(reference);
+    strobe_edges.push_back(reference + write_lag - 12);
+    write_expect(ADDR_CLIP, 32'hF, 4'hF, 1'b0);
+    read_expect(ADDR_CLIP, 32'h0);
+    read_expect(ADDR_SWAP_COUNT, count + 1);
+    drain();
+  endtask
+
+  // Resets alone and together, with the flags set and level data with noise flowing
+  task automatic test_clip_resets();
+    logic [31:0] rdata;
+    bit error;
+    bit done;
+    clip_setup();
+    level_noise = 48;
+
+    // APB reset alone keeps the flags
+    full_scale_burst(2047, 6);
+    read_expect(ADDR_CLIP, 32'hF);
+    apb_reset_pulse(APB_RESET_MIN_NS);
+    check_register(ADDR_CLIP);
+    read_expect(ADDR_CLIP, 32'hF);
+
+    // APB reset across a clear, which the core side may still complete
+    fork
+      begin
+        apb_transfer(1'b1, ADDR_CLIP, 32'h3, 4'hF, error, rdata, done);
+        if (done)
+          fail("clear across an APB reset completed");
+      end
+      begin
+        @(posedge pclk);
+        @(posedge pclk);
+        #2;
+        presetn = 1'b0;
+        #(APB_RESET_MIN_NS);
+        @(negedge pclk);
+        presetn = 1'b1;
+      end
+    join
+    wait_edges(ABANDON_EDGES);
+    check_register(ADDR_CLIP);
+
+    // core reset alone clears them, and clipping sets them again once the delay line has filled
+    full_scale_burst(-2048, 6);
+    read_expect(ADDR_CLIP, 32'hF);
+    core_reset_pulse(CORE_RESET_MIN_NS);
+    check_register(ADDR_CLIP);
+    wait_edges(100);
+    read_expect(ADDR_CLIP, 32'h0);
+    wait_until_edge(release_edge + EGRESS_EDGE + 2 * FILL_GROUPS + 8);
+    full_scale_burst(2047, 6);
+    read_expect(ADDR_CLIP, 32'hF);
+
+    // core reset while every beam clips
+    set_levels(2047);
+    wait_edges(20);
+    core_reset_pulse(CORE_RESET_MIN_NS);
+    check_register(ADDR_CLIP);
+    wait_until_edge(release_edge + EGRESS_EDGE + 2 * FILL_GROUPS + 8);
+    read_expect(ADDR_CLIP, 32'hF);
+    set_levels(0);
+    wait_edges(EGRESS_EDGE + 8);
+    clear_clip();
+
+    // long core reset: CLIP answers with PSLVERR at once
+    full_scale_burst(2047, 6);
+    read_expect(ADDR_CLIP, 32'hF);
+    fork
+      core_reset_pulse(200.0);
+      begin
+        #(STATUS_SETTLE_NS + 5.0);
+        read_register(ADDR_CLIP, rdata, error);
+        if (!error)
+          fail("CLIP read during a core reset ended OKAY");
+        write_expect(ADDR_CLIP, 32'hF, 4'hF, 1'b1);
+      end
+    join
+    wait_core_running();
+    #(STATUS_SETTLE_NS + 5.0);
+    read_expect(ADDR_CLIP, 32'h0);
+
+    // both resets together
+    wait_until_edge(release_edge + EGRESS_EDGE + 2 * FILL_GROUPS + 8);
+    full_scale_burst(-2048, 6);
+    read_expect(ADDR_CLIP, 32'hF);
+    fork
+      core_reset_pulse(CORE_RESET_MIN_NS);
+      apb_reset_pulse(APB_RESET_MIN_NS);
+    join
+    check_register(ADDR_CLIP);
+    wait_edges(100);
+    read_expect(ADDR_CLIP, 32'h0);
+    drain();
+  endtask
+
   // MAIN
-  initial begin
-    real limit_ns;
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
-    repeat (4)
-      void'(next_random());
-    $display("test %s seed %0d clk %0.3f ns", test_name, seed, clk_period_ns);
+  // +test= takes one test or a list split by commas. Each test in a list starts from its own power-up
+  // and takes the seed plus its place in the list, so that a list repeats the runs of its tests.
+  function automatic void split_tests(string text, ref string names[$]);
+    int start;
+    start = 0;
+    for (int n = 0; n <= text.len(); n++)
+      if (n == text.len() || text.getc(n) == ",") begin
+        if (n > start)
+          names.push_back(text.substr(start, n - 1));
+        start = n + 1;
+      end
+  endfunction
 
-    case (test_name)
+  task automatic reset_stimulus();
+    data_mode = 0;
+    valid_enable = '1;
+    drop_subarray.delete();
+    drop_pair.delete();
+    strobe_hold = 1'b0;
+    strobe_edges.delete();
+    set_levels(0);
+    level_noise = 0;
+    pulse_samples.delete();
+    pulse_level = 2047;
+  endtask
+
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "delays": test_delays();
       "saturation": test_saturation();
@@ -1349,8 +1961,32 @@
       "resets": test_resets();
       "reset_access": test_reset_access();
       "reset_lengths": test_reset_lengths();
-      default: fail($sformatf("unknown test %s", test_name));
+      "clip_beams": test_clip_beams();
+      "clip_near": test_clip_near();
+      "clip_clear": test_clip_clear();
+      "clip_latency": test_clip_latency();
+      "clip_clear_cycle": test_clip_clear_cycle();
+      "clip_locked": test_clip_locked();
+      "clip_resets": test_clip_resets();
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  initial begin
+    string names[$];
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    split_tests(test_name, names);
+    if (names.size() == 0)
+      fail("no test named");
+    foreach (names[n]) begin
+      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed + n) * 64'h0000_0100_0000_01B3);
+      repeat (4)
+        void'(next_random());
+      $display("test %s seed %0d clk %0.3f ns", names[n], seed + n, clk_period_ns);
+      reset_stimulus();
+      run_test(names[n]);
+    end
 
     $display("%0d edges, %0d pairs checked, core-side accesses %0d OKAY and %0d PSLVERR, at most %0d candidate timelines",
              edge_count, checked_pairs, core_okay, core_errors, most_candidates);
@@ -1364,13 +2000,19 @@
   end
 
   // WATCHDOG
+  // The coefficient run makes about 600 register accesses, so it gets longer.
   initial begin
+    string text;
+    string names[$];
     real limit_ns;
-    limit_ns = 60000.0;
-
-    // The coefficient run makes about 600 register accesses, so it gets longer.
-    if ($test$plusargs("test=coefficients"))
-      limit_ns = 90000.0;
+    text = "workload";
+    void'($value$plusargs("test=%s", text));
+    split_tests(text, names);
+    limit_ns = 0.0;
+    foreach (names[n])
+      limit_ns += (names[n] == "coefficients") ? 90000.0 : 60000.0;
+    if (limit_ns == 0.0)
+      limit_ns = 60000.0;
     #(limit_ns);
     fail($sformatf("watchdog: the run did not finish in %0.0f us", limit_ns / 1000.0));
     $display("BENCH FAIL");
