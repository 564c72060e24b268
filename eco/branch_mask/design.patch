diff --git a/design.json b/design.json
index 8c37ab6..af8649f 100644
--- a/design.json
+++ b/design.json
@@ -101,7 +101,12 @@
       "+test=ramps",
       "+test=overrun",
       "+test=phase_start",
-      "+test=reset_bypass +scan_mode=1"
+      "+test=reset_bypass +scan_mode=1",
+      "+test=branch_interference",
+      "+test=branch_off",
+      "+test=branch_return",
+      "+test=branch_switch",
+      "+test=branch_reset"
     ]
   },
   "spec": "doc/plan.rst",
