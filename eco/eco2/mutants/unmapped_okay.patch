Reads of counter indices 5 to 7 end at n + 2 with zero data but OKAY.
expect: read of 0x214 (COUNTER\[0\]\[5\], unmapped) (handshake expected at [0-9]*): response 0, expected 2
--- a/rtl/top/hpt_axil.sv
+++ b/rtl/top/hpt_axil.sv
@@ -220,7 +220,7 @@
         axil_rvalid <= 1'b1;
         if (!read_from_core) begin
           axil_rdata <= local_data;
-          axil_rresp <= local_mapped ? RESP_OKAY : RESP_SLVERR;
+          axil_rresp <= (local_mapped || read_addr[7:6] == 2'b10) ? RESP_OKAY : RESP_SLVERR;
         end else if (read_fail || core_reset) begin
           axil_rdata <= '0;
           axil_rresp <= RESP_SLVERR;
