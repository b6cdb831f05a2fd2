The marker count starts one clk_axil cycle short, so the EPOCH response comes at n + 50.
expect: write of 0x008 (handshake expected at [0-9]*): response after edge [0-9]*, but a register reset ends the transfer without one
--- a/rtl/top/hpt_axil.sv
+++ b/rtl/top/hpt_axil.sv
@@ -176,7 +176,7 @@
     if (core_reset)
       epoch_wait <= '0;
     else if (write_state == W_PERFORM && write_state_next == W_EPOCH && !axil_reset)
-      epoch_wait <= 5'd24;
+      epoch_wait <= 5'd23;
     else if (epoch_wait != 5'd0)
       epoch_wait <= epoch_wait - 5'd1;
   end
