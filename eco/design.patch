diff -ruN a/designs/dbf_top.json b/designs/dbf_top.json
--- a/designs/dbf_top.json
+++ b/designs/dbf_top.json
@@ -69,10 +69,10 @@
       "+test=swap_phase,swap_a4 +seed=6",
       "+test=coefficients +seed=12",
       "+test=registers +seed=8",
-      "+test=resets +seed=9",
+      "+test=resets,strobe_resets,strobe_traffic +seed=9",
       "+test=reset_access +seed=10",
       "+test=reset_lengths +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
-      "+test=clip_beams,clip_near,clip_clear,clip_resets,clip_latency,clip_clear_cycle,clip_locked +seed=13",
+      "+test=clip_beams,clip_near,clip_clear,clip_resets,clip_latency,clip_clear_cycle,clip_locked,strobe_flag,strobe_locked,strobe_clear_cycle +seed=13",
       "+test=steered +seed=23"
     ]
   },
