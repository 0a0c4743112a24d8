--- a/rtl/mve_clear_crossing.sv
+++ b/rtl/mve_clear_crossing.sv
@@ -31,7 +31,6 @@
   always_ff @(posedge source_clk) begin
     if (!source_rst_n) begin
       request <= 1'b0;
-      pending <= 1'b0;
     end else begin
       if (start)
         request <= 1'b1;
