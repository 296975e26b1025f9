diff -ruN a/model/psf_model_pkg.sv b/model/psf_model_pkg.sv
--- a/model/psf_model_pkg.sv
+++ b/model/psf_model_pkg.sv
@@ -52,8 +52,9 @@
     return {state[13:0], state[14] ^ state[13]};
   endfunction
 
+  // Emitted bits 4j to 4j+3 are the signs of YI, YQ, XI and XQ
   function automatic label_t pilot_label(logic [3:0] signs);
-    return {signs[3], 2'b11, signs[2], 2'b11, signs[1], 2'b11, signs[0], 2'b11};
+    return {signs[1], 2'b11, signs[0], 2'b11, signs[3], 2'b11, signs[2], 2'b11};
   endfunction
 
   // CONFIGURATION PACKETS
