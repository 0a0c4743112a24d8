--- a/rtl/mve_lane_adder.sv
+++ b/rtl/mve_lane_adder.sv
@@ -284,7 +284,8 @@
   // operand, so the registered operand flags mask it.
   logic float_overflow;
 
-  assign float_overflow = overflow & ~(l4_int_mode | l4_inf | l4_nan);
+  assign float_overflow = ((exponent_plain >= 10'sd255) | ((exponent_plain == 10'sd254) & (&near_mantissa) & (near_guard | near_sticky))) &
+                          ~(l4_int_mode | l4_inf | l4_nan);
 
   always_ff @(posedge clk) begin
     sum_out <= l4_int_mode ? {high_clipped, low_clipped} : float_result;
