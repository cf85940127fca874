--- a/design.json
+++ b/design.json
@@ -63,7 +63,8 @@
       "+test=pages",
       "+test=regs+capture+ratio_stop",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=hold_span+hold_second+hold_boundary+hold_reset"
     ],
     "timescale": "1ns/1ps"
   },
