--- a/rtl/mve_ring_node.sv
+++ b/rtl/mve_ring_node.sv
@@ -145,7 +145,7 @@
       write_waits <= 1'b0;
     end else if (node_valid && node_position == 2'd0) begin
       write_saturation <= write_here & (node_data[2:0] == 3'd1);
-      write_waits <= write_here & (node_data[2:0] == 3'd2);
+      write_waits <= write_here & (node_data[2:0] != 3'd1);
     end
   end
 
