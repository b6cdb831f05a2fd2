A close freezes DROPS when the bank issues it rather than when it reaches the queue, so the drops behind it still count.
expect: read of 0x230 (DROPS of bank 1) (handshake expected at [0-9]*): data 0x0000004e, expected 0x0000003a
--- a/rtl/bank/hpt_bank.sv
+++ b/rtl/bank/hpt_bank.sv
@@ -289,7 +289,7 @@
   logic        drops_clear;
   logic [1:0]  drops_counted;
 
-  assign drops_hold    = in_epoch == 2'd1 || (drops_frozen && in_epoch == 2'd0);
+  assign drops_hold    = (issue_valid && issue_marker == 2'd1) || (drops_frozen && !(issue_valid && issue_marker[1]));
   assign drops_clear   = in_epoch[1];
   assign drops_counted = drops_hold ? 2'd0 : drops;
 
