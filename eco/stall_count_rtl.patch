--- a/rtl/ffe_ingress.sv
+++ b/rtl/ffe_ingress.sv
@@ -43,7 +43,9 @@
 
   // handshake
   assign accepted   = desc_valid & ready_q;
-  assign stalled    = desc_valid & ~ready_q;
+  // A stall is back-pressure from an enabled engine: the clk-domain copy of
+  // CTRL.enable (0 from rst_n until the configuration is applied) qualifies it.
+  assign stalled    = desc_valid & ~ready_q & cfg_enable;
   assign desc_ready = ready_q;
 
   // bank of the arriving descriptor
