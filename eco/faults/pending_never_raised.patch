--- a/rtl/mve_clear_crossing.sv
+++ b/rtl/mve_clear_crossing.sv
@@ -24,7 +24,7 @@
   );
 
   assign idle = ~request & ~acknowledge_synced;
-  assign start = idle & (write | pending);
+  assign start = idle & write;
 
   // A write during a handshake is kept in pending and starts the next one
   // once the handshake is back at zero. Later writes merge into it.
