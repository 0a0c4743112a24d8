--- a/rtl/mve_ring_node.sv
+++ b/rtl/mve_ring_node.sv
@@ -149,7 +149,7 @@
     end
   end
 
-  assign write_beat = node_valid & (node_position == 2'd2);
+  assign write_beat = node_valid & (node_position == 2'd1);
 
   // The ring side drops a clear while it sees the core in reset. The reset
   // clears the counters anyway, and no handshake is left waiting on it.
