--- a/rtl/mve_drain.sv
+++ b/rtl/mve_drain.sv
@@ -154,7 +154,7 @@
   mve_event_counter #(.ADD_WIDTH(1)) u_wait_counter (
     .clk   (clk),
     .rst_n (rst_n),
-    .clear (clear_waits),
+    .clear (1'b0),
     .add   (wait_event),
     .count (codebook_waits)
   );
