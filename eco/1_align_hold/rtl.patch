--- a/rtl/tdm_align.v
+++ b/rtl/tdm_align.v
@@ -23,13 +23,14 @@
 
     localparam integer FRAME = 2 * SLOTS;
     localparam integer LAST_ENTRY = FRAME - 1;
+    localparam integer REPEAT_ENTRY = FRAME - 2;
     localparam integer WRAP_ENTRY = FRAME - 3;
     localparam integer MIDDLE_ENTRY = SLOTS;
     localparam [ENTRY_BITS-1:0] LAST = LAST_ENTRY[ENTRY_BITS-1:0];
+    localparam [ENTRY_BITS-1:0] REPEAT = REPEAT_ENTRY[ENTRY_BITS-1:0];
     localparam [ENTRY_BITS-1:0] WRAP = WRAP_ENTRY[ENTRY_BITS-1:0];
     localparam [ENTRY_BITS-1:0] MIDDLE = MIDDLE_ENTRY[ENTRY_BITS-1:0];
     localparam [ENTRY_BITS-1:0] ONE = 1;
-    localparam [ENTRY_BITS-1:0] THREE = 3;
 
     // frame sync register, and the loop's own receive strobe register
     // While the loop searches, the frame sync register takes only a frame sync on the strobe grid,
@@ -63,6 +64,13 @@
     reg wrap_entry;
     reg even_entry;
 
+    // correction held to the end of the frame
+    reg correction_held;
+    reg held_repeat;
+
+    wire repeat_held = correction_held & held_repeat;
+    wire skip_held = correction_held & ~held_repeat;
+
     // decisions of this cycle
     wire acquire = sync_q & ~locked;
     wire slot_repeat = sync_q & late_entry;
@@ -70,10 +78,13 @@
     wire skip_to_boundary = sync_q & wrap_entry;
     wire in_phase_sync = sync_q & last_entry;
 
-    assign bnd = last_entry | skip_to_boundary | acquire;
+    // An in-phase frame sync cancels a held repeat, and a held repeat drops a skip to the
+    // boundary. Every skip now ends the frame, so the counters never step forward.
+    assign bnd = (last_entry & ~repeat_held) | in_phase_sync | acquire
+               | (skip_to_boundary & ~repeat_held) | (wrap_entry & skip_held);
     assign tx_restart = bnd;
-    assign tx_back = slot_repeat;
-    assign tx_fwd = slot_skip;
+    assign tx_back = repeat_held & last_entry & ~sync_q;
+    assign tx_fwd = 1'b0;
     assign sync_phase_err = (sync_q & even_entry) | stray_q;
     assign sync_slip = slot_repeat | slot_skip | skip_to_boundary;
 
@@ -81,10 +92,8 @@
     always @* begin
         if (bnd)
             fc_next = {ENTRY_BITS{1'b0}};
-        else if (slot_repeat)
-            fc_next = fc - ONE;
-        else if (slot_skip)
-            fc_next = fc + THREE;
+        else if (tx_back)
+            fc_next = REPEAT;
         else if (locked)
             fc_next = fc + ONE;
         else
@@ -113,6 +122,19 @@
         end
     end
 
+    // a second correction in the frame is dropped
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            correction_held <= 1'b0;
+            held_repeat <= 1'b0;
+        end else if (bnd | tx_back) begin
+            correction_held <= 1'b0;
+        end else if (~correction_held & (slot_repeat | slot_skip)) begin
+            correction_held <= 1'b1;
+            held_repeat <= slot_repeat;
+        end
+    end
+
     // phase status
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n)
