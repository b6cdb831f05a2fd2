The banks' SCALE copy that waits for a placed marker is dropped rather than sent later, so a resample after the reset loads the SCALE sent before it.
expect: read of 0x118 (handshake expected at [0-9]*): data 0x00000000, expected 0x00000001
--- a/rtl/top/hpt_command.sv
+++ b/rtl/top/hpt_command.sv
@@ -68,7 +68,7 @@
       config_pending <= 1'b1;
     else if (scale_written)
       config_pending <= 1'b1;
-    else if (config_grant)
+    else if (config_grant || epoch_pending)
       config_pending <= 1'b0;
   end
 
