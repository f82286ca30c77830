diff -ruN a/rtl/dbf_apb_regs.sv b/rtl/dbf_apb_regs.sv
--- a/rtl/dbf_apb_regs.sv
+++ b/rtl/dbf_apb_regs.sv
@@ -31,12 +31,12 @@
   localparam logic [31:0] ID_VALUE = {24'h0DBF01, 8'(NUM_BEAMS)};
 
   // REVISION
-  // METAL, MAJOR and MINOR of release 2.1. Each bit is a tie cell of its own, so that a
+  // METAL, MAJOR and MINOR of release 2.1.1. Each bit is a tie cell of its own, so that a
   // metal-only change can flip it.
   logic [11:0] revision;
 
   dbf_revision #(
-    .VALUE (12'h021)
+    .VALUE (12'h121)
   ) u_revision (
     .revision (revision)
   );
diff -ruN a/rtl/dbf_core_regs.sv b/rtl/dbf_core_regs.sv
--- a/rtl/dbf_core_regs.sv
+++ b/rtl/dbf_core_regs.sv
@@ -49,6 +49,7 @@
   logic        locked;
   logic        swap_now;
   logic        commit_write;
+  logic        strobe_flag;
 
   assign locked = commit_pending | lock_active;
   assign swap_now = strobe_sampled & commit_pending;
@@ -240,7 +241,7 @@
         end else if (access_write) begin
           access_error <= (select_delay & delay_illegal) | (select_shift & shift_illegal) | select_swap_count;
         end else if (select_ctrl) begin
-          access_rdata <= {30'd0, locked, commit_pending};
+          access_rdata <= {29'd0, strobe_flag, locked, commit_pending};
         end else if (select_swap_count) begin
           access_rdata <= {16'd0, swap_count};
         end else if (select_clip) begin
@@ -274,6 +275,21 @@
     end
   end
 
+  // STROBE FLAG
+  // Set on the edge after a strobe is sampled, with the swap that it makes. A CTRL write while
+  // LOCKED is refused whole, so it clears nothing.
+  logic strobe_clear;
+
+  assign strobe_clear = execute & access_write & select_ctrl & ~locked & access_strobe[0] & access_wdata[2];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      strobe_flag <= 1'b0;
+    end else begin
+      strobe_flag <= (strobe_flag & ~strobe_clear) | strobe_sampled;
+    end
+  end
+
   // SHADOWS
   // Each bank sits behind its own clock gate. The core reset opens every gate, so the
   // synchronous reset reaches the registers.
