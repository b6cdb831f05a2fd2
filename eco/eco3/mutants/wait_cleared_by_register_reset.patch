The marker count is cleared by a register reset, so neither the write channel nor the SCALE copy waits for the marker.
expect: awready 1, wready 1 after edge [0-9]*, before edge [0-9]* that ends the hold of the EPOCH write taken at [0-9]*
--- a/rtl/top/hpt_axil.sv
+++ b/rtl/top/hpt_axil.sv
@@ -173,7 +173,7 @@
   // write but not the count, because a placed marker stays in the queues,
   // and the write channel and the banks' SCALE copies wait for it.
   always_ff @(posedge clk_axil) begin
-    if (core_reset)
+    if (core_reset || axil_reset)
       epoch_wait <= '0;
     else if (write_state == W_PERFORM && write_state_next == W_EPOCH && !axil_reset)
       epoch_wait <= 5'd24;
