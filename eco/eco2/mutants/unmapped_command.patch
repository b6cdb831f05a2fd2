The curve engine still starts on counter indices 5 to 7 (read_is_counter unchanged) and sends a counter read to the bank.
expect: bank 0 received a counter command of index 5, which is unmapped
--- a/rtl/top/hpt_mrc.sv
+++ b/rtl/top/hpt_mrc.sv
@@ -52,7 +52,7 @@
   assign request_clear   = core_reset || axil_reset;
   assign read_arrived    = read_toggle != read_seen;
   assign read_is_curve   = read_addr[7:6] == 2'b01;
-  assign read_is_counter = read_addr[7:6] == 2'b10 && read_addr[2:0] < 3'd5;
+  assign read_is_counter = read_addr[7:6] == 2'b10;
 
   // Command fields of the read in progress
   assign read_op       = counter_read ? OP_COUNTER : OP_BIN;
