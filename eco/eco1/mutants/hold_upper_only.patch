The hold at 2^40 - 1 sets the upper half only, so the lower half wraps.
expect: (DROPS of bank 0) (handshake expected at [0-9]*): data 0xfff00000, expected 0xffffffff
--- a/rtl/bank/hpt_bank_counter.sv
+++ b/rtl/bank/hpt_bank_counter.sv
@@ -34,7 +34,6 @@
     // Hold at all ones where a carry would leave the upper half
     full = SATURATE && carry && &high_base;
     if (full) begin
-      low_next  = '1;
       high_next = '1;
     end
   end
