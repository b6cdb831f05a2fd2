The write response is not dropped at the first edge of a register reset, so it leaves for one clk_axil cycle.
expect: axil_bvalid high after edge [0-9]*, at which rst_axil_n was low
--- a/rtl/top/hpt_axil.sv
+++ b/rtl/top/hpt_axil.sv
@@ -161,11 +161,6 @@
 
       if (write_state == W_RESP && axil_bready)
         axil_bvalid <= 1'b0;
-
-      // Drop the response at the first edge of a register reset, one edge
-      // before the registered reset clears the channel
-      if (!rst_axil_n)
-        axil_bvalid <= 1'b0;
     end
   end
 
