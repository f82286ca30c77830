--- a/rtl/dbf_apb_regs.sv
+++ b/rtl/dbf_apb_regs.sv
@@ -57,6 +57,7 @@
   logic       select_ctrl;
   logic       select_swap_count;
   logic       select_shift;
+  logic       select_clip;
   logic       select_delay;
   logic       select_coef;
   logic       select_local;
@@ -71,10 +72,11 @@
   assign select_ctrl = aligned & (word == 10'h002);
   assign select_swap_count = aligned & (word == 10'h003);
   assign select_shift = aligned & (word == 10'h004);
+  assign select_clip = aligned & (word == 10'h005);
   assign select_delay = aligned & (word[9:4] == 6'h04) & (word[3:0] < 4'd12);
   assign select_coef = aligned & (word[9:4] >= 6'h08) & (word[9:4] < 6'h14) & (32'(word[3:2]) < NUM_BEAMS) & (word[1:0] != 2'd3);
   assign select_local = select_id | select_status;
-  assign select_core = select_ctrl | select_swap_count | select_shift | select_delay | select_coef;
+  assign select_core = select_ctrl | select_swap_count | select_shift | select_clip | select_delay | select_coef;
   assign write_refused = pwrite & (select_id | select_status | select_swap_count);
   assign local_error = ~(select_local | select_core) | write_refused;
 
--- a/rtl/dbf_combiner.sv
+++ b/rtl/dbf_combiner.sv
@@ -15,7 +15,10 @@
 
   // EGRESS
   output logic [32*NUM_BEAMS-1:0]          egress_data,
-  output logic [NUM_BEAMS-1:0]             egress_valid
+  output logic [NUM_BEAMS-1:0]             egress_valid,
+
+  // CLIP STATUS
+  output logic [NUM_BEAMS-1:0]             clip
 );
 
   localparam int TILES = 12;
@@ -143,6 +146,51 @@
       end
     end
 
+    // CLIP DETECTION
+    // The sum is compared with the limits of the active shift, ahead of the rounding adder:
+    // S + h overflows the egress word after the shift exactly when S is at or above
+    // 2^(15+s) - h or below -2^(15+s) - h. This keeps the clip bit off the adder path. The
+    // compare is registered beside the shifted pair, without a reset as the pair has none,
+    // and a clip counts only with the pair's valid.
+    logic signed [20:0] upper_limit;
+    logic signed [20:0] lower_limit;
+    logic [1:0]         saturated;
+    logic [1:0]         saturated_pair;
+
+    always_comb begin
+      case (shift_active)
+        3'd0: begin
+          upper_limit = 21'sd32768;
+          lower_limit = -21'sd32768;
+        end
+        3'd1: begin
+          upper_limit = 21'sd65535;
+          lower_limit = -21'sd65537;
+        end
+        3'd2: begin
+          upper_limit = 21'sd131070;
+          lower_limit = -21'sd131074;
+        end
+        3'd3: begin
+          upper_limit = 21'sd262140;
+          lower_limit = -21'sd262148;
+        end
+        default: begin
+          upper_limit = 21'sd524280;
+          lower_limit = -21'sd524296;
+        end
+      endcase
+      for (int phase = 0; phase < 2; phase++) begin
+        saturated[phase] = (21'(signed'(total_sum[phase])) >= upper_limit) | (21'(signed'(total_sum[phase])) < lower_limit);
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      saturated_pair <= saturated;
+    end
+
+    assign clip[beam] = shifted_valid & (|saturated_pair);
+
     // EGRESS
     logic [31:0] beam_egress_data;
     logic        beam_egress_valid;
--- a/rtl/dbf_control.sv
+++ b/rtl/dbf_control.sv
@@ -8,6 +8,7 @@
   input  logic                       presetn,
   input  logic                       scan_en,
   input  logic                       sym_strobe,
+  input  logic [NUM_BEAMS-1:0]       clip,
 
   // APB4
   input  logic [11:0]                paddr,
@@ -157,6 +158,7 @@
     .rst_n               (control_rst_n),
     .scan_en             (scan_en),
     .sym_strobe          (sym_strobe),
+    .clip                (clip),
     .access_start        (access_start),
     .access_word         (access_word),
     .access_write        (access_write),
--- a/rtl/dbf_core_regs.sv
+++ b/rtl/dbf_core_regs.sv
@@ -6,6 +6,7 @@
   input  logic                           rst_n,
   input  logic                           scan_en,
   input  logic                           sym_strobe,
+  input  logic [NUM_BEAMS-1:0]           clip,
 
   // REGISTER ACCESS
   input  logic                           access_start,
@@ -95,6 +96,7 @@
   state_t     state;
   logic       select_ctrl;
   logic       select_swap_count;
+  logic       select_clip;
   logic       select_shift;
   logic       select_delay;
   logic       select_coef;
@@ -103,6 +105,7 @@
   logic [1:0] coef_beam;
   logic [1:0] coef_index;
   logic [9:0] coef_old;
+  logic [NUM_BEAMS-1:0] clip_flags;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -137,13 +140,14 @@
   end
 
   // DECODE
-  // Word addresses: CTRL 0x002, SWAP_COUNT 0x003, SHIFT 0x004, DELAY 0x040 + i and
-  // COEF 0x080 + 16i + 4b + k.
+  // Word addresses: CTRL 0x002, SWAP_COUNT 0x003, SHIFT 0x004, CLIP 0x005, DELAY 0x040 + i
+  // and COEF 0x080 + 16i + 4b + k.
   always_ff @(posedge clk) begin
     if (state == STATE_DECODE) begin
       select_ctrl <= (access_word == 10'h002);
       select_swap_count <= (access_word == 10'h003);
       select_shift <= (access_word == 10'h004);
+      select_clip <= (access_word == 10'h005);
       select_delay <= (access_word[9:4] == 6'h04) & (access_word[3:0] < 4'd12);
       select_coef <= (access_word[9:4] >= 6'h08) & (access_word[9:4] < 6'h14) & (32'(access_word[3:2]) < NUM_BEAMS) & (access_word[1:0] != 2'd3);
       subarray <= (access_word[9:4] == 6'h04) ? access_word[3:0] : 4'(access_word[9:4] - 6'h08);
@@ -231,7 +235,7 @@
         access_done <= 1'b1;
         access_rdata <= '0;
         access_error <= 1'b0;
-        if (write_refused || !(select_setting || select_swap_count)) begin
+        if (write_refused || !(select_setting || select_swap_count || select_clip)) begin
           access_error <= 1'b1;
         end else if (access_write) begin
           access_error <= (select_delay & delay_illegal) | (select_shift & shift_illegal) | select_swap_count;
@@ -239,6 +243,8 @@
           access_rdata <= {30'd0, locked, commit_pending};
         end else if (select_swap_count) begin
           access_rdata <= {16'd0, swap_count};
+        end else if (select_clip) begin
+          access_rdata <= 32'(clip_flags);
         end else if (select_shift) begin
           access_rdata <= shift_read;
         end else begin
@@ -253,6 +259,21 @@
     end
   end
 
+  // CLIP FLAGS
+  // A flag is status, not a shadow, so its clear is taken while LOCKED. A clip in the
+  // clearing cycle sets the flag again, so no clip is lost.
+  logic [NUM_BEAMS-1:0] clip_clear;
+
+  assign clip_clear = (execute & access_write & select_clip & access_strobe[0]) ? access_wdata[NUM_BEAMS-1:0] : '0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clip_flags <= '0;
+    end else begin
+      clip_flags <= (clip_flags & ~clip_clear) | clip;
+    end
+  end
+
   // SHADOWS
   // Each bank sits behind its own clock gate. The core reset opens every gate, so the
   // synchronous reset reaches the registers.
--- a/rtl/dbf_top.sv
+++ b/rtl/dbf_top.sv
@@ -43,6 +43,7 @@
   logic [11:0]               delay_rst_n;
   logic [11:0]               tile_rst_n;
   logic                      combiner_rst_n;
+  logic [NUM_BEAMS-1:0]      clip;
   logic [12*8*NUM_BEAMS-1:0] delay_shadow;
   logic [3*NUM_BEAMS-1:0]    shift_shadow;
   logic                      swap_pulse;
@@ -59,6 +60,7 @@
     .presetn        (presetn),
     .scan_en        (scan_en),
     .sym_strobe     (sym_strobe),
+    .clip           (clip),
     .paddr          (paddr),
     .psel           (psel),
     .penable        (penable),
@@ -358,7 +360,8 @@
     .tile_swap    (tile_swap),
     .shift_shadow (shift_shadow),
     .egress_data  (egress_data),
-    .egress_valid (egress_valid)
+    .egress_valid (egress_valid),
+    .clip         (clip)
   );
 
   // SCAN
