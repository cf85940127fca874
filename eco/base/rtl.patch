--- a/rtl/piddock_tdm.v
+++ b/rtl/piddock_tdm.v
@@ -75,6 +75,7 @@
         .clk            (core_clk),
         .rst_n          (core_reset_n),
         .frame_sync     (frame_sync),
+        .rx_strobe      (rx_strobe),
         .fc             (fc),
         .fc_next        (fc_next),
         .bnd            (bnd),
--- a/rtl/tdm_align.v
+++ b/rtl/tdm_align.v
@@ -5,6 +5,7 @@
     input  wire       clk,
     input  wire       rst_n,
     input  wire       frame_sync,
+    input  wire       rx_strobe,
     output reg  [ENTRY_BITS-1:0] fc,
     output reg  [ENTRY_BITS-1:0] fc_next,
     output wire       bnd,
@@ -30,14 +31,28 @@
     localparam [ENTRY_BITS-1:0] ONE = 1;
     localparam [ENTRY_BITS-1:0] THREE = 3;
 
-    // frame sync register
+    // frame sync register, and the loop's own receive strobe register
+    // While the loop searches, the frame sync register takes only a frame sync on the strobe grid,
+    // one with the receive strobe at the port in the cycle before it and not in its own cycle. Any
+    // other is ignored and flagged through a register of its own. Acquisition then needs no gate
+    // beyond the frame sync register, which keeps the broadcast's reserve.
     reg sync_q;
+    reg strobe_q;
+    reg stray_q;
+
+    wire on_grid = strobe_q & ~rx_strobe;
+    wire locked_next;
 
     always @(posedge clk or negedge rst_n) begin
-        if (!rst_n)
+        if (!rst_n) begin
             sync_q <= 1'b0;
-        else
-            sync_q <= frame_sync;
+            strobe_q <= 1'b0;
+            stray_q <= 1'b0;
+        end else begin
+            sync_q <= frame_sync & (locked_next | on_grid);
+            strobe_q <= rx_strobe;
+            stray_q <= frame_sync & ~locked_next & ~on_grid;
+        end
     end
 
     // the flags decode the coming fc a cycle early, to keep the path from the frame sync
@@ -59,7 +74,7 @@
     assign tx_restart = bnd;
     assign tx_back = slot_repeat;
     assign tx_fwd = slot_skip;
-    assign sync_phase_err = sync_q & even_entry;
+    assign sync_phase_err = (sync_q & even_entry) | stray_q;
     assign sync_slip = slot_repeat | slot_skip | skip_to_boundary;
 
     // frame counter
@@ -76,7 +91,7 @@
             fc_next = fc;
     end
 
-    wire locked_next = locked | sync_q;
+    assign locked_next = locked | acquire;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
