--- a/rtl/mve_event_counter.sv
+++ b/rtl/mve_event_counter.sv
@@ -16,7 +16,7 @@
   (* keep *) logic [15:0] count_held;   // next value without the clear
 
   assign sum = {1'b0, count} + 17'(add);
-  assign count_held = !rst_n ? 16'd0 : (sum[16] ? 16'hffff : sum[15:0]);
+  assign count_held = !rst_n ? 16'd0 : sum[15:0];
 
   // COUNT
 
