A read of counter indices 5 to 7 still loads READ_HI, from the curve engine's last result.
expect: read of 0x00c (READ_HI) (handshake expected at -1): data 0x00000000, expected 0x000000ff
--- a/rtl/top/hpt_axil.sv
+++ b/rtl/top/hpt_axil.sv
@@ -221,6 +221,8 @@
         if (!read_from_core) begin
           axil_rdata <= local_data;
           axil_rresp <= local_mapped ? RESP_OKAY : RESP_SLVERR;
+          if (read_addr[7:6] == 2'b10)
+            read_high <= result[CURVE_WIDTH-1:32];
         end else if (read_fail || core_reset) begin
           axil_rdata <= '0;
           axil_rresp <= RESP_SLVERR;
