--- a/rtl/mve_clear_crossing.sv
+++ b/rtl/mve_clear_crossing.sv
@@ -39,8 +39,6 @@
         request <= 1'b0;
       if (start)
         pending <= 1'b0;
-      else if (write)
-        pending <= 1'b1;
     end
   end
 
