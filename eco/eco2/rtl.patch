--- a/rtl/bank/hpt_bank.sv
+++ b/rtl/bank/hpt_bank.sv
@@ -281,13 +281,32 @@
     .value (count_range)
   );
 
+  // DROPS follows the markers in port order, at the queue input. A marker
+  // stands ahead of its own cycle's accesses, so a close already leaves out
+  // the marked cycle's drops and an open or resample restarts from them.
+  logic        drops_frozen;
+  logic        drops_hold;
+  logic        drops_clear;
+  logic [1:0]  drops_counted;
+
+  assign drops_hold    = in_epoch == 2'd1 || (drops_frozen && in_epoch == 2'd0);
+  assign drops_clear   = in_epoch[1];
+  assign drops_counted = drops_hold ? 2'd0 : drops;
+
+  always_ff @(posedge clk_core) begin
+    if (rst)
+      drops_frozen <= 1'b0;
+    else
+      drops_frozen <= drops_hold;
+  end
+
   hpt_bank_counter #(
     .SATURATE (1'b1)
   ) u_drops (
     .clk   (clk_core),
     .rst   (rst),
-    .clear (1'b0),
-    .inc   (drops),
+    .clear (drops_clear),
+    .inc   (drops_counted),
     .value (count_drops)
   );
 
--- a/rtl/top/hpt_axil.sv
+++ b/rtl/top/hpt_axil.sv
@@ -167,7 +167,9 @@
 
   // Read channel
   assign read_handshake = axil_arvalid && axil_arready;
-  assign read_from_core = (read_addr[7:6] == 2'b01) || (read_addr[7:6] == 2'b10);
+  // Counter indices 5 to 7 are unmapped and answered here
+  assign read_from_core = (read_addr[7:6] == 2'b01)
+                       || (read_addr[7:6] == 2'b10 && read_addr[2:0] < 3'd5);
   assign result_arrived = result_toggle != result_seen;
 
   always_comb begin
--- a/rtl/top/hpt_mrc.sv
+++ b/rtl/top/hpt_mrc.sv
@@ -52,7 +52,7 @@
   assign request_clear   = core_reset || axil_reset;
   assign read_arrived    = read_toggle != read_seen;
   assign read_is_curve   = read_addr[7:6] == 2'b01;
-  assign read_is_counter = read_addr[7:6] == 2'b10;
+  assign read_is_counter = read_addr[7:6] == 2'b10 && read_addr[2:0] < 3'd5;
 
   // Command fields of the read in progress
   assign read_op       = counter_read ? OP_COUNTER : OP_BIN;
