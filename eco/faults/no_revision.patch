--- a/rtl/mve_ring_node.sv
+++ b/rtl/mve_ring_node.sv
@@ -19,7 +19,7 @@
   output logic        clear_waits
 );
 
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd0;
 
   // TILE ID
 
