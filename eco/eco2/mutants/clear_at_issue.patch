An open or resample clears DROPS when the bank issues it rather than when it reaches the queue, so the drops behind it are lost.
expect: read of 0x210 (DROPS of bank 0) (handshake expected at [0-9]*): data 0x00000000, expected 0x0000000c
--- a/rtl/bank/hpt_bank.sv
+++ b/rtl/bank/hpt_bank.sv
@@ -290,7 +290,7 @@
   logic [1:0]  drops_counted;
 
   assign drops_hold    = in_epoch == 2'd1 || (drops_frozen && in_epoch == 2'd0);
-  assign drops_clear   = in_epoch[1];
+  assign drops_clear   = issue_valid && issue_marker[1];
   assign drops_counted = drops_hold ? 2'd0 : drops;
 
   always_ff @(posedge clk_core) begin
