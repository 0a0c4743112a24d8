diff -ruN a/rtl/mve_lane.sv b/rtl/mve_lane.sv
--- a/rtl/mve_lane.sv
+++ b/rtl/mve_lane.sv
@@ -15,7 +15,7 @@
   output logic        block_written,  // one-cycle pulse: the last beat of a block has been written to its bank
   output logic        block_bank,     // with block_written: that bank, now ready to drain
   output logic        block_mode,     // with block_written: the block's mode
-  output logic        saturation,     // one-cycle pulse: an INT8 beat of this lane clipped at least one sum
+  output logic        saturation,     // one-cycle pulse: the beat clipped an INT8 sum or overflowed a BF16 sum
   // drain and clear port, owned by the drain sequencer
   input  logic        drain_read,     // read drain_address of drain_bank; data on drain_data in the next cycle
   input  logic        drain_bank,
diff -ruN a/rtl/mve_lane_adder.sv b/rtl/mve_lane_adder.sv
--- a/rtl/mve_lane_adder.sv
+++ b/rtl/mve_lane_adder.sv
@@ -5,7 +5,7 @@
   input  logic [31:0] sum_in,      // FP32, or {hi INT16, lo INT16}
   input  logic [31:0] addend_in,   // FP32, or {hi INT16, lo INT16}
   output logic [31:0] sum_out,     // registered, 4 cycles after the operands
-  output logic        saturated    // registered with sum_out
+  output logic        saturated    // INT16 clip or FP overflow, registered with sum_out
 );
 
   localparam logic [31:0] QUIET_NAN = 32'h7fc0_0000;
@@ -278,9 +278,17 @@
   assign low_clipped = l4_overflow_low ? {~l4_total[15], {15{l4_total[15]}}} : l4_total[15:0];
   assign high_clipped = l4_overflow_high ? {~l4_total[31], {15{l4_total[31]}}} : l4_total[31:16];
 
+  // FP OVERFLOW
+
+  // overflow can also be set by the all-ones exponent of an infinite or NaN
+  // operand, so the registered operand flags mask it.
+  logic float_overflow;
+
+  assign float_overflow = overflow & ~(l4_int_mode | l4_inf | l4_nan);
+
   always_ff @(posedge clk) begin
     sum_out <= l4_int_mode ? {high_clipped, low_clipped} : float_result;
-    saturated <= l4_int_mode & (l4_overflow_low | l4_overflow_high);
+    saturated <= (l4_int_mode & (l4_overflow_low | l4_overflow_high)) | float_overflow;
   end
 
 endmodule
diff -ruN a/rtl/mve_ring_node.sv b/rtl/mve_ring_node.sv
--- a/rtl/mve_ring_node.sv
+++ b/rtl/mve_ring_node.sv
@@ -24,7 +24,7 @@
   logic [2:0] node_id;
   logic [3:0] revision;
 
-  mve_revision_cells #(.REVISION(4'd1)) u_revision_cells (
+  mve_revision_cells #(.REVISION(4'd2)) u_revision_cells (
     .revision (revision)
   );
 
