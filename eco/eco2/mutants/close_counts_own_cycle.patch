A close freezes DROPS from the next edge on, so the drops of its own cycle still count.
expect: read of 0x210 (DROPS of bank 0) (handshake expected at [0-9]*): data 0x0000000a, expected 0x00000008
--- a/rtl/bank/hpt_bank.sv
+++ b/rtl/bank/hpt_bank.sv
@@ -289,7 +289,7 @@
   logic        drops_clear;
   logic [1:0]  drops_counted;
 
-  assign drops_hold    = in_epoch == 2'd1 || (drops_frozen && in_epoch == 2'd0);
+  assign drops_hold    = drops_frozen && in_epoch == 2'd0;
   assign drops_clear   = in_epoch[1];
   assign drops_counted = drops_hold ? 2'd0 : drops;
 
@@ -297,7 +297,7 @@
     if (rst)
       drops_frozen <= 1'b0;
     else
-      drops_frozen <= drops_hold;
+      drops_frozen <= drops_hold || in_epoch == 2'd1;
   end
 
   hpt_bank_counter #(
