--- a/design.json
+++ b/design.json
@@ -56,15 +56,15 @@
       "+test=workload",
       "+test=interchange",
       "+test=conflict",
-      "+test=core_reset",
-      "+test=fab_reset",
+      "+test=core_reset+fab_reset",
       "+test=align+acquire+stopped_stray+grid_edges",
       "+test=ratios",
       "+test=pages",
       "+test=regs+capture+ratio_stop",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=hold_span+hold_second+hold_boundary+hold_reset"
+      "+test=hold_span+hold_second+hold_boundary+hold_reset",
+      "+test=keep_ratio2+keep_reset+keep_ratio_change"
     ],
     "timescale": "1ns/1ps"
   },
