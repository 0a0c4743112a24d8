--- a/rtl/mve_ring_node.sv
+++ b/rtl/mve_ring_node.sv
@@ -137,7 +137,7 @@
   logic write_beat;
   logic clear_reset_n;
 
-  assign write_here = node_valid & (node_position == 2'd0) & node_data[7] & (node_data[6:3] == {1'b0, node_id});
+  assign write_here = node_valid & (node_position == 2'd0) & node_data[7] & (node_data[5:3] == node_id);
 
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
