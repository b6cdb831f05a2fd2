The read response is not dropped at the first edge of a register reset, so it leaves for one clk_axil cycle.
expect: axil_rvalid high after edge [0-9]*, at which rst_axil_n was low
--- a/rtl/top/hpt_axil.sv
+++ b/rtl/top/hpt_axil.sv
@@ -251,9 +251,6 @@
 
       if (read_state == R_RESP && axil_rready)
         axil_rvalid <= 1'b0;
-
-      if (!rst_axil_n)
-        axil_rvalid <= 1'b0;
     end
   end
 
