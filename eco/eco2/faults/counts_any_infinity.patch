--- a/rtl/mve_lane_adder.sv
+++ b/rtl/mve_lane_adder.sv
@@ -284,7 +284,7 @@
   // operand, so the registered operand flags mask it.
   logic float_overflow;
 
-  assign float_overflow = overflow & ~(l4_int_mode | l4_inf | l4_nan);
+  assign float_overflow = (overflow | l4_inf) & ~l4_int_mode;
 
   always_ff @(posedge clk) begin
     sum_out <= l4_int_mode ? {high_clipped, low_clipped} : float_result;
