--- a/design.json
+++ b/design.json
@@ -70,12 +70,12 @@
       "+test=review",
       "+test=requant",
       "+test=registers",
-      "+test=reset_core",
-      "+test=reset_cfg",
+      "+test=reset_core,reset_cfg",
       "+test=resets_both +verilator+rand+reset+2",
       "+test=vectors",
       "+test=weight_hold",
-      "+test=remaining"
+      "+test=remaining",
+      "+test=dropped"
     ]
   },
   "spec": "doc/plan.rst",
