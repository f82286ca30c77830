diff -ruN a/tb/dbf_model_pkg.sv b/tb/dbf_model_pkg.sv
--- a/tb/dbf_model_pkg.sv
+++ b/tb/dbf_model_pkg.sv
@@ -8,7 +8,10 @@
   localparam int MAX_SHIFT = 4;
   localparam int FILL_GROUPS = 63;             // groups 0 to 62 read as zeros, not valid
   localparam logic [31:0] ID_VALUE = 32'h0DBF0104;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0021;
+  localparam int REVISION_MAJOR = 2;
+  localparam int REVISION_MINOR = 1;
+  localparam int REVISION_METAL = 1;
+  localparam logic [31:0] REVISION_VALUE = {20'd0, 4'(REVISION_METAL), 4'(REVISION_MAJOR), 4'(REVISION_MINOR)};
 
   // TIMING, IN EDGES AFTER R
   // The pipeline may still move by a cycle, so every edge number lives here.
@@ -19,6 +22,14 @@
   localparam int COMMIT_CLEAR_EDGE = 1;        // commit clears and counter counts on S + 1
   localparam int LOCK_RELEASE_EDGE = 25;       // lock released on S + 25
   localparam int GROUP_READY_EDGE = FIRST_PAIR_EDGE + 1;  // both pairs of word g sampled by R + 5 + 2g
+  localparam int UNIT_RELEASE_EDGE = 3;        // units leave reset on R + 3
+  localparam int STROBE_FIRST_EDGE = 4;        // first edge whose strobe sets STROBE
+
+  // CTRL FIELDS
+  localparam int CTRL_COMMIT = 0;
+  localparam int CTRL_LOCKED = 1;
+  localparam int CTRL_STROBE = 2;
+  localparam logic [31:0] STROBE_BIT = 32'(1) << CTRL_STROBE;
 
   // REGISTER MAP
   localparam logic [11:0] ADDR_ID = 12'h000;
@@ -163,6 +174,8 @@
     int count_edge;
     int swap_count;
     logic [NUM_BEAMS-1:0] clip_flags;
+    bit strobe_flag;
+    bit strobe_seen;                  // strobe sampled on the last edge, sets STROBE on this one
 
     // active and next settings
     int delay_active[NUM_SUBARRAYS][NUM_BEAMS];
@@ -245,6 +258,8 @@
         expect_clip[b][p] = 1'b0;
       end
       clip_flags = '0;
+      strobe_flag = 1'b0;
+      strobe_seen = 1'b0;
       commit = 1'b0;
       locked = 1'b0;
       lock_release = 0;
@@ -270,6 +285,8 @@
       other.count_edge = count_edge;
       other.swap_count = swap_count;
       other.clip_flags = clip_flags;
+      other.strobe_flag = strobe_flag;
+      other.strobe_seen = strobe_seen;
       other.delay_active = delay_active;
       other.coef_active = coef_active;
       other.shift_active = shift_active;
@@ -306,6 +323,8 @@
         return 1'b0;
       if (clip_flags != other.clip_flags)
         return 1'b0;
+      if (strobe_flag != other.strobe_flag || strobe_seen != other.strobe_seen)
+        return 1'b0;
       if (locked && lock_release != other.lock_release)
         return 1'b0;
       if (count_edge != other.count_edge && (count_edge >= 0 || other.count_edge >= 0))
@@ -338,7 +357,11 @@
       logic [31:0] value;
       value = '0;
       case (kind)
-        REG_CTRL: value = {30'd0, locked, commit};
+        REG_CTRL: begin
+          value[CTRL_COMMIT] = commit;
+          value[CTRL_LOCKED] = locked;
+          value[CTRL_STROBE] = strobe_flag;
+        end
         REG_SWAP_COUNT: value = 32'(swap_count & 16'hFFFF);
         REG_CLIP: value = 32'(clip_flags);
         REG_SHIFT:
@@ -374,10 +397,12 @@
       value = (read_register(kind, subarray, beam, coef) & ~mask) | (wdata & mask);
       case (kind)
         REG_CTRL: begin
-          if (value[0]) begin
+          if (value[CTRL_COMMIT]) begin
             commit = 1'b1;
             locked = 1'b1;
           end
+          if (strobe[0] && wdata[CTRL_STROBE])
+            strobe_flag = 1'b0;
         end
         REG_SHIFT: begin
           for (int b = 0; b < NUM_BEAMS; b++)
@@ -437,6 +462,11 @@
         count_edge = -1;
       end
 
+      // STROBE rises on the edge after the strobe, with the swap
+      if (strobe_seen)
+        strobe_flag = 1'b1;
+      strobe_seen = strobe && t >= STROBE_FIRST_EDGE;
+
       if (strobe && commit && count_edge < 0 && t >= 0) begin
         swap_group = (t - SWAP_READ_EDGE + 1) >>> 1;
         if (swap_group < 0)
diff -ruN a/tb/dbf_reset_x_tb.sv b/tb/dbf_reset_x_tb.sv
--- a/tb/dbf_reset_x_tb.sv
+++ b/tb/dbf_reset_x_tb.sv
@@ -383,7 +383,9 @@
     strobe_request = 1'b1;
     wait_edges(40);
     apb_read(ADDR_SWAP_COUNT);
-    apb_read_expect(ADDR_CTRL, 32'd0);
+
+    // the strobe that swapped leaves STROBE set
+    apb_read_expect(ADDR_CTRL, 32'd4);
     apb_read_expect(ADDR_DELAY + 12'(4 * subarray), 32'h0311_40F0);
     apb_read_expect(coef_address(subarray, beam, 0), 32'd100);
   endtask
diff -ruN a/tb/dbf_tb.sv b/tb/dbf_tb.sv
--- a/tb/dbf_tb.sv
+++ b/tb/dbf_tb.sv
@@ -308,6 +308,8 @@
   int drop_pair[$];
   bit strobe_hold = 1'b0;
   int strobe_edges[$];
+  int release_strobes[$];               // edges counted from R
+  int strobe_percent = 0;               // chance of a strobe on each edge
   int run_length[NUM_SUBARRAYS];
   int run_level[NUM_SUBARRAYS];
 
@@ -396,6 +398,11 @@
     foreach (strobe_edges[n])
       if (strobe_edges[n] == next_edge)
         sym_strobe = 1'b1;
+    foreach (release_strobes[n])
+      if (release_strobes[n] == next_edge - release_edge)
+        sym_strobe = 1'b1;
+    if (strobe_percent > 0 && random_range(1, 100) <= strobe_percent)
+      sym_strobe = 1'b1;
   endfunction
 
   // FULL-SCALE MONITOR
@@ -1539,7 +1546,7 @@
     read_expect(ADDR_SHIFT, 32'h0000_0004);
     strobe_at_phase(6, 1'b1);
     wait_edges(LOCK_RELEASE_EDGE + 4);
-    read_expect(ADDR_CTRL, 32'h0);
+    read_expect(ADDR_CTRL, STROBE_BIT);
     read_expect(ADDR_SWAP_COUNT, 32'h1);
     write_expect(ADDR_SHIFT, 32'h0001_0203, 4'hF, 1'b0);
     read_expect(ADDR_SHIFT, 32'h0001_0203);
@@ -1723,9 +1730,11 @@
     core_reset_pulse(CORE_RESET_MIN_NS);
     check_register(ADDR_SHIFT);
     wait_edges(120);
+    read_expect(ADDR_CTRL, 32'h0);
     set_live_settings();
     apb_reset_pulse(APB_RESET_MIN_NS);
     check_register(ADDR_SHIFT);
+    read_expect(ADDR_CTRL, STROBE_BIT);
     wait_edges(100);
     fork
       core_reset_pulse(CORE_RESET_MIN_NS);
@@ -1733,6 +1742,7 @@
     join
     check_register(ADDR_SHIFT);
     wait_edges(150);
+    read_expect(ADDR_CTRL, 32'h0);
     drain();
   endtask
 
@@ -1964,7 +1974,7 @@
     read_expect(ADDR_CTRL, 32'h3);
     strobe_at_phase(4, 1'b0);
     wait_edges(LOCK_RELEASE_EDGE + 4);
-    read_expect(ADDR_CTRL, 32'h0);
+    read_expect(ADDR_CTRL, STROBE_BIT);
 
     // lock after a swap: the strobe comes 12 edges before the clear executes
     calibrate_access();
@@ -2067,6 +2077,330 @@
     drain();
   endtask
 
+  // STROBE STATUS
+  task automatic clear_strobe();
+    write_expect(ADDR_CTRL, STROBE_BIT, 4'hF, 1'b0);
+    read_expect(ADDR_CTRL, 32'h0);
+  endtask
+
+  // One strobe some edges from now, then wait until it has set the flag
+  task automatic strobe_soon(int wait_count);
+    int target;
+    target = edge_count + wait_count;
+    strobe_edges.push_back(target);
+    wait_until_edge(target + 2);
+  endtask
+
+  task automatic expect_ctrl(logic [31:0] value, string what);
+    logic [31:0] rdata;
+    bit error;
+    read_register(ADDR_CTRL, rdata, error);
+    if (error || rdata !== value)
+      fail($sformatf("%s: CTRL read %s %08h, expected %08h", what, error ? "PSLVERR" : "OKAY", rdata, value));
+  endtask
+
+  task automatic test_strobe_flag();
+    logic [31:0] rdata;
+    bit error;
+    data_mode = 0;
+    power_up();
+
+    // revision fields and reset value
+    read_register(ADDR_REVISION, rdata, error);
+    if (error || rdata[31:12] !== '0 || rdata[11:8] !== 4'(REVISION_METAL) || rdata[7:4] !== 4'(REVISION_MAJOR)
+        || rdata[3:0] !== 4'(REVISION_MINOR))
+      fail($sformatf("REVISION read %s %08h, expected METAL %0d MAJOR %0d MINOR %0d", error ? "PSLVERR" : "OKAY", rdata,
+                     REVISION_METAL, REVISION_MAJOR, REVISION_MINOR));
+    read_expect(ADDR_CTRL, 32'h0);
+
+    // a strobe with nothing to commit
+    strobe_soon(6);
+    read_expect(ADDR_CTRL, STROBE_BIT);
+    read_expect(ADDR_CTRL, STROBE_BIT);
+    read_expect(ADDR_SWAP_COUNT, 32'h0);
+
+    // writes that leave it set
+    write_expect(ADDR_CTRL, 32'h0, 4'hF, 1'b0);
+    read_expect(ADDR_CTRL, STROBE_BIT);
+    write_expect(ADDR_CTRL, 32'hFFFF_FFFA, 4'hF, 1'b0);
+    read_expect(ADDR_CTRL, STROBE_BIT);
+    write_expect(ADDR_CTRL, 32'hFFFF_FFFF, 4'b1110, 1'b0);
+    read_expect(ADDR_CTRL, STROBE_BIT);
+    write_expect(ADDR_CTRL, 32'hFFFF_FFFF, 4'b0000, 1'b0);
+    read_expect(ADDR_CTRL, STROBE_BIT);
+    read_expect(ADDR_SWAP_COUNT, 32'h0);
+
+    // byte 0 alone clears, and a clear of a clear flag sets nothing
+    write_expect(ADDR_CTRL, 32'hFFFF_FF04, 4'b0001, 1'b0);
+    read_expect(ADDR_CTRL, 32'h0);
+    write_expect(ADDR_CTRL, STROBE_BIT, 4'hF, 1'b0);
+    read_expect(ADDR_CTRL, 32'h0);
+
+    // strobe held high: a clear while it is high leaves the flag set
+    strobe_hold = 1'b1;
+    wait_edges(6);
+    write_expect(ADDR_CTRL, STROBE_BIT, 4'hF, 1'b0);
+    read_expect(ADDR_CTRL, STROBE_BIT);
+    strobe_hold = 1'b0;
+    wait_edges(2);
+    read_expect(ADDR_CTRL, STROBE_BIT);
+    clear_strobe();
+
+    // held high over a commit: the first edge swaps, every edge sets the flag
+    write_expect(ADDR_CTRL, 32'h1, 4'hF, 1'b0);
+    read_expect(ADDR_CTRL, 32'h3);
+    strobe_hold = 1'b1;
+    wait_edges(12);
+    strobe_hold = 1'b0;
+    wait_edges(LOCK_RELEASE_EDGE + 4);
+    read_expect(ADDR_SWAP_COUNT, 32'h1);
+    read_expect(ADDR_CTRL, STROBE_BIT);
+    clear_strobe();
+    read_expect(ADDR_REVISION, REVISION_VALUE);
+    drain();
+  endtask
+
+  // Every CTRL write is refused while LOCKED, the clear included
+  task automatic test_strobe_locked();
+    int reference;
+    logic [31:0] count;
+    bit error;
+    data_mode = 0;
+    power_up();
+    calibrate_access();
+    strobe_soon(4);
+    read_expect(ADDR_CTRL, STROBE_BIT);
+
+    // commit pending
+    write_expect(ADDR_CTRL, 32'h1, 4'hF, 1'b0);
+    read_expect(ADDR_CTRL, 32'h7);
+    write_expect(ADDR_CTRL, STROBE_BIT, 4'hF, 1'b1);
+    write_expect(ADDR_CTRL, STROBE_BIT, 4'b0001, 1'b1);
+    write_expect(ADDR_CTRL, STROBE_BIT | 32'h1, 4'hF, 1'b1);
+    write_expect(ADDR_CTRL, 32'h0, 4'b0000, 1'b1);
+    read_expect(ADDR_CTRL, 32'h7);
+
+    // lock after the swap: the strobe comes 12 edges before the clear executes
+    read_register(ADDR_SWAP_COUNT, count, error);
+    wait_timing_edge(reference);
+    strobe_edges.push_back(reference + write_lag - 12);
+    write_expect(ADDR_CTRL, STROBE_BIT, 4'hF, 1'b1);
+    read_expect(ADDR_CTRL, STROBE_BIT);
+    read_expect(ADDR_SWAP_COUNT, count + 1);
+
+    // commit and clear in one write, then the swap sets the flag again
+    write_expect(ADDR_CTRL, STROBE_BIT | 32'h1, 4'hF, 1'b0);
+    read_expect(ADDR_CTRL, 32'h3);
+    strobe_soon(4);
+    read_expect(ADDR_CTRL, STROBE_BIT);
+    read_expect(ADDR_SWAP_COUNT, count + 2);
+    clear_strobe();
+    drain();
+  endtask
+
+  // The clear's execute edge comes from the commit sweep, the read's from the SWAP_COUNT sweep.
+  // A clear on edge E takes the strobes sampled up to E - 2, and a read on E returns them.
+  task automatic test_strobe_clear_cycle();
+    int reference;
+    int execute_edge;
+    logic [31:0] rdata;
+    logic [31:0] expected;
+    bit error;
+    data_mode = 0;
+    power_up();
+    calibrate_access();
+
+    for (int offset = -3; offset <= 1; offset++)
+      for (int set_before = 0; set_before < 2; set_before++) begin
+        write_expect(ADDR_CTRL, STROBE_BIT, 4'hF, 1'b0);
+        if (set_before)
+          strobe_soon(2);
+        read_expect(ADDR_CTRL, set_before ? STROBE_BIT : 32'h0);
+        wait_timing_edge(reference);
+        execute_edge = reference + write_lag;
+        strobe_edges.push_back(execute_edge + offset);
+        write_expect(ADDR_CTRL, STROBE_BIT, 4'hF, 1'b0);
+        wait_until_edge(execute_edge + offset + 2);
+        expect_ctrl((offset >= -1) ? STROBE_BIT : 32'h0, $sformatf("strobe %0d edges from the clear", offset));
+      end
+
+    // with a commit pending the same strobe swaps, so COMMIT clears as STROBE rises
+    for (int offset = -3; offset <= 1; offset++)
+      for (int pending = 0; pending < 2; pending++) begin
+        write_expect(ADDR_CTRL, pending ? (STROBE_BIT | 32'h1) : STROBE_BIT, 4'hF, 1'b0);
+        read_expect(ADDR_CTRL, pending ? 32'h3 : 32'h0);
+        wait_timing_edge(reference);
+        execute_edge = reference + read_lag;
+        strobe_edges.push_back(execute_edge + offset);
+        read_register(ADDR_CTRL, rdata, error);
+        if (offset <= -2)
+          expected = pending ? (STROBE_BIT | 32'h2) : STROBE_BIT;
+        else
+          expected = pending ? 32'h3 : 32'h0;
+        if (error || rdata !== expected)
+          fail($sformatf("strobe %0d edges from the read, commit %0d: CTRL read %s %08h, expected %08h", offset, pending,
+                         error ? "PSLVERR" : "OKAY", rdata, expected));
+        wait_until_edge(execute_edge + offset + LOCK_RELEASE_EDGE + 2);
+        read_expect(ADDR_CTRL, STROBE_BIT);
+      end
+    clear_strobe();
+    drain();
+  endtask
+
+  // Resets alone and together, with strobes and data flowing
+  task automatic test_strobe_resets();
+    logic [31:0] rdata;
+    bit error;
+    bit done;
+    real offset_ns;
+    data_mode = 0;
+    power_up();
+    set_live_settings();
+    read_expect(ADDR_CTRL, STROBE_BIT);
+
+    // APB reset alone keeps the flag, then a read and a clear in the first cycle after it
+    strobe_percent = 4;
+    wait_edges(60);
+    apb_reset_pulse(APB_RESET_MIN_NS);
+    check_register(ADDR_CTRL);
+    strobe_percent = 0;
+    apb_reset_pulse(APB_RESET_MIN_NS);
+    read_expect(ADDR_CTRL, STROBE_BIT);
+    apb_reset_pulse(APB_RESET_MIN_NS);
+    write_expect(ADDR_CTRL, STROBE_BIT, 4'hF, 1'b0);
+    read_expect(ADDR_CTRL, 32'h0);
+
+    // APB reset at each step of a clear, which the core side may still complete
+    for (int step = 0; step < 12; step++) begin
+      strobe_soon(2);
+      fork
+        begin
+          apb_transfer(1'b1, ADDR_CTRL, STROBE_BIT, 4'hF, error, rdata, done);
+          if (done)
+            fail("clear across an APB reset completed");
+        end
+        begin
+          @(posedge pclk);
+          #(1.0 + 3.5 * step);
+          presetn = 1'b0;
+          #(APB_RESET_MIN_NS);
+          @(negedge pclk);
+          presetn = 1'b1;
+        end
+      join
+      wait_edges(ABANDON_EDGES);
+      check_register(ADDR_CTRL);
+    end
+
+    // core reset alone in mid-traffic clears the flag, then a read in the first cycle after it
+    strobe_soon(2);
+    strobe_percent = 4;
+    wait_edges(60);
+    strobe_percent = 0;
+    core_reset_pulse(CORE_RESET_MIN_NS);
+    check_register(ADDR_CTRL);
+    wait_edges(100);
+    read_expect(ADDR_CTRL, 32'h0);
+
+    // a clear in the first cycle after the core reset, with strobes from the units' first edges
+    strobe_soon(2);
+    release_strobes.push_back(STROBE_FIRST_EDGE);
+    release_strobes.push_back(STROBE_FIRST_EDGE + 1);
+    core_reset_pulse(CORE_RESET_MIN_NS);
+    apb_transfer(1'b1, ADDR_CTRL, STROBE_BIT, 4'hF, error, rdata, done);
+    wait_edges(20);
+    check_register(ADDR_CTRL);
+    wait_edges(60);
+    read_expect(ADDR_CTRL, error ? STROBE_BIT : 32'h0);
+    release_strobes.delete();
+
+    // strobes before edge R + 4 set nothing, the one on the units' release edge included
+    strobe_soon(2);
+    release_strobes.push_back(1);
+    release_strobes.push_back(2);
+    core_reset_pulse(CORE_RESET_MIN_NS);
+    wait_core_running();
+    #(STATUS_SETTLE_NS + 10.0);
+    read_expect(ADDR_CTRL, 32'h0);
+    release_strobes.delete();
+    release_strobes.push_back(UNIT_RELEASE_EDGE);
+    core_reset_pulse(CORE_RESET_MIN_NS);
+    wait_core_running();
+    #(STATUS_SETTLE_NS + 10.0);
+    read_expect(ADDR_CTRL, 32'h0);
+    release_strobes.delete();
+
+    // both resets together
+    strobe_soon(2);
+    read_expect(ADDR_CTRL, STROBE_BIT);
+    fork
+      core_reset_pulse(CORE_RESET_MIN_NS);
+      apb_reset_pulse(APB_RESET_MIN_NS);
+    join
+    check_register(ADDR_CTRL);
+    wait_edges(100);
+    read_expect(ADDR_CTRL, 32'h0);
+
+    // core reset at each step of a clear, taken or refused
+    for (int step = 0; step < 12; step++) begin
+      strobe_soon(2);
+      if (step % 2)
+        write_expect(ADDR_CTRL, 32'h1, 4'hF, 1'b0);
+      offset_ns = 1.0 + 6.6 * step;
+      reset_across(ADDR_CTRL, 1'b1, STROBE_BIT, step % 2, offset_ns);
+      read_expect(ADDR_CTRL, 32'h0);
+    end
+    drain();
+  endtask
+
+  // Strobes, commits, reads and clears at random over live traffic
+  // A commit that meets strobes leaves one timeline for each strobe that may have swapped, and
+  // only a later read or a changed setting tells them apart, so one write in four commits.
+  task automatic test_strobe_traffic();
+    int first;
+    int length;
+    logic [31:0] wdata;
+    logic [3:0] strobe;
+    data_mode = 0;
+    power_up();
+    random_update(4, 4);
+    commit_and_strobe(1'b0);
+    for (int round = 0; round < 60; round++) begin
+      strobe_percent = (round % 20 < 10) ? 0 : 3;
+      case (random_range(0, 6))
+        0: strobe_edges.push_back(edge_count + random_range(2, 80));
+        1: begin
+          first = edge_count + random_range(2, 60);
+          length = random_range(2, 6);
+          for (int e = 0; e < length; e++)
+            strobe_edges.push_back(first + e);
+        end
+        2, 3: begin
+          wdata = next_random();
+          if (random_range(0, 3) != 0)
+            wdata[CTRL_COMMIT] = 1'b0;
+          strobe = (random_range(0, 3) == 0) ? 4'(next_random()) : 4'hF;
+          write_register(ADDR_CTRL, wdata, strobe);
+        end
+        4: begin
+          check_register(ADDR_CTRL);
+          check_register(ADDR_SWAP_COUNT);
+        end
+        5: random_update(1, 1);
+        default: wait_edges(random_range(0, 60));
+      endcase
+    end
+
+    // a last swap once every scheduled strobe has passed, then the flag is set and clears
+    strobe_percent = 0;
+    wait_edges(100);
+    strobe_soon(2);
+    wait_edges(LOCK_RELEASE_EDGE + 4);
+    read_expect(ADDR_CTRL, STROBE_BIT);
+    clear_strobe();
+    drain();
+  endtask
+
   // MAIN
   // +test= takes one test or a list split by commas. Each test in a list starts from its own power-up
   // and takes the seed plus its place in the list, so that a list repeats the runs of its tests.
@@ -2088,6 +2422,8 @@
     drop_pair.delete();
     strobe_hold = 1'b0;
     strobe_edges.delete();
+    release_strobes.delete();
+    strobe_percent = 0;
     set_levels(0);
     level_noise = 0;
     pulse_samples.delete();
@@ -2116,6 +2452,11 @@
       "clip_clear_cycle": test_clip_clear_cycle();
       "clip_locked": test_clip_locked();
       "clip_resets": test_clip_resets();
+      "strobe_flag": test_strobe_flag();
+      "strobe_locked": test_strobe_locked();
+      "strobe_clear_cycle": test_strobe_clear_cycle();
+      "strobe_resets": test_strobe_resets();
+      "strobe_traffic": test_strobe_traffic();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
