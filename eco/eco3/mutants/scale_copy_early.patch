The banks' SCALE copy is refreshed at a register reset without waiting for a placed marker, so a bank with a backlog loads the reset value.
expect: read of 0x124 (handshake expected at [0-9]*): data 0x000000c3, expected 0x00000000
--- a/rtl/top/hpt_command.sv
+++ b/rtl/top/hpt_command.sv
@@ -73,7 +73,7 @@
   end
 
   // Arbitrate the command bus, bin and counter reads first
-  assign config_grant = !read_issue && config_pending && core_ready && !epoch_pending;
+  assign config_grant = !read_issue && config_pending && core_ready;
   assign list_grant   = !read_issue && !config_grant && list_request && core_ready;
 
   always_comb begin
