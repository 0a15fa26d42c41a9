--- a/rtl/metal_option.sv
+++ b/rtl/metal_option.sv
@@ -18,6 +18,6 @@
     .L_LO (low)
   );
 
-  assign option = low;
+  assign option = high;
 
 endmodule
