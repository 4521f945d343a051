--- a/rtl/rcb_regs.sv
+++ b/rtl/rcb_regs.sv
@@ -104,7 +104,7 @@
 
   rcb_tie #(
     .WIDTH (8),
-    .VALUE (8'hA0)
+    .VALUE (8'hA1)
   ) u_revision (
     .value (revision)
   );
