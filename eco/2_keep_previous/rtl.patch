--- a/rtl/tdm_tx.v
+++ b/rtl/tdm_tx.v
@@ -137,6 +137,7 @@
 
     // ratio counters and output mux
     wire [PINS-1:0] pin_out;
+    wire [PINS-1:0] pin_valid;
 
     genvar pin;
     generate
@@ -165,18 +166,30 @@
             wire [63:0] valid_0 = {{(64-SLOTS){1'b0}}, stored_valid[pin*SLOTS +: SLOTS]};
             wire [63:0] valid_1 = {{(64-SLOTS){1'b0}}, stored_valid[(PINS + pin)*SLOTS +: SLOTS]};
             wire [1:0] slot_out = {valid_1[count] & bit_1[count], valid_0[count] & bit_0[count]};
+            wire [1:0] slot_valid = {valid_1[count], valid_0[count]};
 
             // the reading half selects last, so that it drives 192 loads instead of 6,144
             assign pin_out[pin] = slot_out[reading_half];
+            assign pin_valid[pin] = slot_valid[reading_half];
         end
     endgenerate
 
     // output register
+    // A pin holds its bit in an invalid slot. The base revision's data term is kept as it is, and
+    // the slot's valid bit only gates the load, so that the change adds logic beside it.
+    wire [PINS-1:0] pin_load = {PINS{strobe_q}} & (pin_valid | {PINS{~tx_live}});
+
+    integer index;
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             tx_data <= {PINS{1'b0}};
-        end else if (strobe_q) begin
-            tx_data <= {PINS{tx_live}} & pin_out;
+        end else begin
+            for (index = 0; index < PINS; index = index + 1) begin
+                if (pin_load[index]) begin
+                    tx_data[index] <= tx_live & pin_out[index];
+                end
+            end
         end
     end
 
