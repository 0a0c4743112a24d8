--- a/rtl/mve_clear_crossing.sv
+++ b/rtl/mve_clear_crossing.sv
@@ -1,5 +1,7 @@
 // Four-phase request and acknowledge crossing for a clear request.
-module mve_clear_crossing (
+module mve_clear_crossing #(
+  parameter bit MERGE_IN_FLIGHT = 1'b0
+) (
   input  logic source_clk,
   input  logic source_rst_n,
   input  logic write,                 // one-cycle pulse
@@ -23,7 +25,7 @@
     .q   (acknowledge_synced)
   );
 
-  assign idle = ~request & ~acknowledge_synced;
+  assign idle = (MERGE_IN_FLIGHT | ~request) & ~acknowledge_synced;
   assign start = idle & (write | pending);
 
   // A write during a handshake is kept in pending and starts the next one
--- a/rtl/mve_ring_node.sv
+++ b/rtl/mve_ring_node.sv
@@ -164,7 +164,7 @@
     .clear             (clear_saturation)
   );
 
-  mve_clear_crossing u_waits_clear (
+  mve_clear_crossing #(.MERGE_IN_FLIGHT(1'b1)) u_waits_clear (
     .source_clk        (ring_clk),
     .source_rst_n      (clear_reset_n),
     .write             (write_beat & write_waits),
