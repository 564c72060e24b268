diff --git a/design.json b/design.json
index 8c37ab6..3339aec 100644
--- a/design.json
+++ b/design.json
@@ -94,13 +94,13 @@
       "+test=backpressure +seed=1",
       "+test=reset_core",
       "+test=reset_sample",
-      "+test=reset_reg",
-      "+test=framing",
+      "+test=reset_reg,branch_reset",
+      "+test=framing,branch_hold",
       "+test=registers",
-      "+test=full_scale",
-      "+test=ramps",
-      "+test=overrun",
-      "+test=phase_start",
+      "+test=full_scale,branch_switch",
+      "+test=ramps,branch_interference",
+      "+test=overrun,branch_off",
+      "+test=phase_start,branch_return",
       "+test=reset_bypass +scan_mode=1"
     ]
   },
