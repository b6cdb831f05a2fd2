An open or resample sets DROPS to zero and loses the drops of its own cycle.
expect: read of 0x210 (DROPS of bank 0) (handshake expected at [0-9]*): data 0x0000000a, expected 0x0000000c
--- a/rtl/bank/hpt_bank.sv
+++ b/rtl/bank/hpt_bank.sv
@@ -291,7 +291,7 @@
 
   assign drops_hold    = in_epoch == 2'd1 || (drops_frozen && in_epoch == 2'd0);
   assign drops_clear   = in_epoch[1];
-  assign drops_counted = drops_hold ? 2'd0 : drops;
+  assign drops_counted = (drops_hold || drops_clear) ? 2'd0 : drops;
 
   always_ff @(posedge clk_core) begin
     if (rst)
