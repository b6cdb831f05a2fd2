The limit test needs the lower half at all ones, so an increment of two from 2^40 - 2 wraps to zero.
expect: (DROPS of bank 0) (handshake expected at [0-9]*): data 0x00000000, expected 0xffffffff
--- a/rtl/bank/hpt_bank_counter.sv
+++ b/rtl/bank/hpt_bank_counter.sv
@@ -32,7 +32,7 @@
     high_next = high_base + 20'(carry);
 
     // Hold at all ones where a carry would leave the upper half
-    full = SATURATE && carry && &high_base;
+    full = SATURATE && carry && low_ones && &high_base;
     if (full) begin
       low_next  = '1;
       high_next = '1;
