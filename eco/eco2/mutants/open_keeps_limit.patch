The counter holds at 2^40 - 1 against its clear as well, so an open or resample leaves DROPS there.
expect: read of 0x2b0 (DROPS of bank 5) (handshake expected at [0-9]*): data 0xffffffff, expected 0x00000002
--- a/rtl/bank/hpt_bank_counter.sv
+++ b/rtl/bank/hpt_bank_counter.sv
@@ -32,7 +32,7 @@
     high_next = high_base + 20'(carry);
 
     // Hold at all ones where a carry would leave the upper half
-    full = SATURATE && carry && &high_base;
+    full = SATURATE && ((carry && &high_base) || (&high && &low));
     if (full) begin
       low_next  = '1;
       high_next = '1;
