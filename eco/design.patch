--- a/design.json
+++ b/design.json
@@ -74,7 +74,8 @@
       "+test=reset_cfg",
       "+test=resets_both +verilator+rand+reset+2",
       "+test=vectors",
-      "+test=weight_hold"
+      "+test=weight_hold",
+      "+test=remaining"
     ]
   },
   "spec": "doc/plan.rst",
