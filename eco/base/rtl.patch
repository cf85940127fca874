--- a/rtl/piddock_tdm.v
+++ b/rtl/piddock_tdm.v
@@ -75,6 +75,7 @@ module piddock_tdm #(
         .clk            (core_clk),
         .rst_n          (core_reset_n),
         .frame_sync     (frame_sync),
+        .rx_strobe      (rx_strobe),
         .fc             (fc),
         .fc_next        (fc_next),
         .bnd            (bnd),
--- a/rtl/tdm_align.v
+++ b/rtl/tdm_align.v
@@ -5,6 +5,7 @@ module tdm_align #(
     input  wire       clk,
     input  wire       rst_n,
     input  wire       frame_sync,
+    input  wire       rx_strobe,
     output reg  [ENTRY_BITS-1:0] fc,
     output reg  [ENTRY_BITS-1:0] fc_next,
     output wire       bnd,
@@ -30,14 +31,18 @@ module tdm_align #(
     localparam [ENTRY_BITS-1:0] ONE = 1;
     localparam [ENTRY_BITS-1:0] THREE = 3;
 
-    // frame sync register
+    // frame sync register, and the receive strobe of the same port cycle
     reg sync_q;
+    reg strobe_q;
 
     always @(posedge clk or negedge rst_n) begin
-        if (!rst_n)
+        if (!rst_n) begin
             sync_q <= 1'b0;
-        else
+            strobe_q <= 1'b0;
+        end else begin
             sync_q <= frame_sync;
+            strobe_q <= rx_strobe;
+        end
     end
 
     // the flags decode the coming fc a cycle early, to keep the path from the frame sync
@@ -49,7 +54,12 @@ module tdm_align #(
     reg even_entry;
 
     // decisions of this cycle
-    wire acquire = sync_q & ~locked;
+    // While the loop searches, a frame sync registered together with a receive strobe is off
+    // the slot grid: it is ignored and the search goes on. Without strobes there is no grid, and
+    // any frame sync is taken. The loop keeps its own strobe register, beside the frame sync
+    // register, so that the broadcast does not start in the receive band.
+    wire off_grid_search = sync_q & ~locked & strobe_q;
+    wire acquire = sync_q & ~locked & ~strobe_q;
     wire slot_repeat = sync_q & late_entry;
     wire slot_skip = sync_q & early_entry;
     wire skip_to_boundary = sync_q & wrap_entry;
@@ -59,7 +69,7 @@ module tdm_align #(
     assign tx_restart = bnd;
     assign tx_back = slot_repeat;
     assign tx_fwd = slot_skip;
-    assign sync_phase_err = sync_q & even_entry;
+    assign sync_phase_err = (sync_q & even_entry) | off_grid_search;
     assign sync_slip = slot_repeat | slot_skip | skip_to_boundary;
 
     // frame counter
@@ -76,7 +86,7 @@ module tdm_align #(
             fc_next = fc;
     end
 
-    wire locked_next = locked | sync_q;
+    wire locked_next = locked | acquire;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
