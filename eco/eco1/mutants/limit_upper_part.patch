The limit test reads bits 38 to 20 of the count, so a carry out of 2^39 - 1 already sets DROPS to 2^40 - 1.
expect: (DROPS of bank 3) (handshake expected at [0-9]*): data 0xffffffff, expected 0x00000000
--- a/rtl/bank/hpt_bank_counter.sv
+++ b/rtl/bank/hpt_bank_counter.sv
@@ -32,7 +32,7 @@
     high_next = high_base + 20'(carry);
 
     // Hold at all ones where a carry would leave the upper half
-    full = SATURATE && carry && &high_base;
+    full = SATURATE && carry && &high_base[18:0];
     if (full) begin
       low_next  = '1;
       high_next = '1;
