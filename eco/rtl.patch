--- a/rtl/rpe_slice.sv
+++ b/rtl/rpe_slice.sv
@@ -301,7 +301,7 @@
   end
 
   always_ff @(posedge clk) begin
-    drain_err <= c2_unwritten;
+    drain_err <= c2_unwritten || (c2_drain && c2_mode == DRAIN_VERIFY && ((|old_p) || (|old_q)));
     drain_out0 <= rebuilt0;
     drain_out1 <= rebuilt1;
   end
