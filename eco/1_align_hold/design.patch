--- a/design.json
+++ b/design.json
@@ -61,11 +61,11 @@
       "+test=align",
       "+test=ratios",
       "+test=pages",
-      "+test=regs",
-      "+test=capture",
+      "+test=regs+capture",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=ratio_stop"
+      "+test=ratio_stop",
+      "+test=hold_span+hold_second+hold_boundary+hold_reset"
     ],
     "timescale": "1ns/1ps"
   },
