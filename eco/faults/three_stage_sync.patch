--- a/rtl/mve_clear_crossing.sv
+++ b/rtl/mve_clear_crossing.sv
@@ -54,13 +54,19 @@
     .q   (request_synced)
   );
 
-  assign clear = request_synced & ~acknowledge;
+  logic request_late;
+
+  always_ff @(posedge destination_clk) begin
+    request_late <= request_synced;
+  end
+
+  assign clear = request_late & ~acknowledge;
 
   always_ff @(posedge destination_clk) begin
     if (!destination_rst_n)
       acknowledge <= 1'b0;
     else
-      acknowledge <= request_synced;
+      acknowledge <= request_late;
   end
 
 endmodule
