--- a/designs/dbf_top.json
+++ b/designs/dbf_top.json
@@ -63,16 +63,16 @@
     "plusargs": [
       "+test=workload +seed=1",
       "+test=delays +seed=2",
-      "+test=saturation +seed=3",
-      "+test=valid +seed=4",
+      "+test=saturation,valid +seed=3",
       "+test=swap_update +seed=5",
-      "+test=swap_phase +seed=6",
-      "+test=swap_a4 +seed=7",
+      "+test=swap_phase,swap_a4 +seed=6",
       "+test=coefficients +seed=12",
       "+test=registers +seed=8",
       "+test=resets +seed=9",
       "+test=reset_access +seed=10",
-      "+test=reset_lengths +seed=11 +verilator+rand+reset+2 +verilator+seed+11"
+      "+test=reset_lengths +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
+      "+test=clip_beams,clip_near,clip_clear,clip_resets +seed=13",
+      "+test=clip_latency,clip_clear_cycle,clip_locked +seed=17"
     ]
   },
   "spec": "doc/plan.rst",
