diff -ruN a/rtl/psf_pilot_prbs.sv b/rtl/psf_pilot_prbs.sv
--- a/rtl/psf_pilot_prbs.sv
+++ b/rtl/psf_pilot_prbs.sv
@@ -18,7 +18,8 @@
 
   // STATE AND SIGN REGISTERS
   always_ff @(posedge core_clk) begin
-    signs_q <= emitted;
+    // A pilot's first two PRBS bits sign YI and YQ, the next two XI and XQ.
+    signs_q <= {emitted[5:4], emitted[7:6], emitted[1:0], emitted[3:2]};
     if (load) begin
       state_q <= seed;
     end else if (advance == 2'd1) begin
