The write ready outputs rise after a register reset without waiting for a placed marker.
expect: awready 1, wready 1 after edge [0-9]*, before edge [0-9]* that ends the hold of the EPOCH write taken at [0-9]*
--- a/rtl/top/hpt_axil.sv
+++ b/rtl/top/hpt_axil.sv
@@ -262,7 +262,7 @@
   // clk_axil edge after a register reset, when the channels are idle. The
   // write channel also waits for the marker of an epoch write that a
   // register reset ended.
-  assign write_up = port_up && !epoch_pending;
+  assign write_up = port_up;
 
   always_ff @(posedge clk_axil) begin
     if (axil_reset) begin
