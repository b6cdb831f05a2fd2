--- a/rtl/top/hpt_axil.sv
+++ b/rtl/top/hpt_axil.sv
@@ -40,7 +40,8 @@
   output logic [16:0] threshold,
   output logic [15:0] scale,
   input  logic        result_toggle,
-  input  logic [CURVE_WIDTH-1:0] result
+  input  logic [CURVE_WIDTH-1:0] result,
+  output logic        epoch_pending
 );
 
   typedef enum logic [1:0] {W_IDLE, W_PERFORM, W_EPOCH, W_RESP} write_state_t;
@@ -52,6 +53,7 @@
   read_state_t  read_state_next;
 
   logic        port_up;
+  logic        write_up;
   logic        toggle_clear;
   logic        address_taken;
   logic        data_taken;
@@ -111,7 +113,6 @@
       write_addr    <= '0;
       write_data    <= '0;
       write_fail    <= 1'b0;
-      epoch_wait    <= '0;
       epoch_closed  <= 1'b0;
       threshold     <= THRESHOLD_RESET;
       scale         <= SCALE_RESET;
@@ -141,7 +142,6 @@
           end
           default: ;
         endcase
-        epoch_wait <= 5'd24;
         if (write_state_next == W_RESP) begin
           axil_bvalid <= 1'b1;
           if (write_addr == ADDR_THRESHOLD || write_addr == ADDR_SCALE)
@@ -153,7 +153,6 @@
 
       // Hold the epoch response until the marker has passed every bank
       if (write_state == W_EPOCH) begin
-        epoch_wait <= epoch_wait - 5'd1;
         if (write_state_next == W_RESP) begin
           axil_bvalid <= 1'b1;
           axil_bresp  <= core_reset ? RESP_SLVERR : RESP_OKAY;
@@ -162,9 +161,28 @@
 
       if (write_state == W_RESP && axil_bready)
         axil_bvalid <= 1'b0;
+
+      // Drop the response at the first edge of a register reset, one edge
+      // before the registered reset clears the channel
+      if (!rst_axil_n)
+        axil_bvalid <= 1'b0;
     end
   end
 
+  // Count the epoch marker out of the bank queues. A register reset ends the
+  // write but not the count, because a placed marker stays in the queues,
+  // and the write channel and the banks' SCALE copies wait for it.
+  always_ff @(posedge clk_axil) begin
+    if (core_reset)
+      epoch_wait <= '0;
+    else if (write_state == W_PERFORM && write_state_next == W_EPOCH && !axil_reset)
+      epoch_wait <= 5'd24;
+    else if (epoch_wait != 5'd0)
+      epoch_wait <= epoch_wait - 5'd1;
+  end
+
+  assign epoch_pending = epoch_wait != 5'd0;
+
   // Read channel
   assign read_handshake = axil_arvalid && axil_arready;
   // Counter indices 5 to 7 are unmapped and answered here
@@ -233,20 +251,27 @@
 
       if (read_state == R_RESP && axil_rready)
         axil_rvalid <= 1'b0;
+
+      if (!rst_axil_n)
+        axil_rvalid <= 1'b0;
     end
   end
 
   // Ready outputs. They follow the reset pins rather than the registered
   // reset, so they drop in the first cycle of a reset and rise on the first
-  // clk_axil edge after a register reset, when the channels are idle.
+  // clk_axil edge after a register reset, when the channels are idle. The
+  // write channel also waits for the marker of an epoch write that a
+  // register reset ended.
+  assign write_up = port_up && !epoch_pending;
+
   always_ff @(posedge clk_axil) begin
     if (axil_reset) begin
-      axil_awready <= port_up;
-      axil_wready  <= port_up;
+      axil_awready <= write_up;
+      axil_wready  <= write_up;
       axil_arready <= port_up;
     end else begin
-      axil_awready <= port_up && write_state_next == W_IDLE && !address_taken_next;
-      axil_wready  <= port_up && write_state_next == W_IDLE && !data_taken_next;
+      axil_awready <= write_up && write_state_next == W_IDLE && !address_taken_next;
+      axil_wready  <= write_up && write_state_next == W_IDLE && !data_taken_next;
       axil_arready <= port_up && read_state_next == R_IDLE;
     end
   end
--- a/rtl/top/hpt_command.sv
+++ b/rtl/top/hpt_command.sv
@@ -14,6 +14,7 @@
   input  logic [7:0]  write_addr,
   input  logic [1:0]  write_marker,
   input  logic [15:0] scale,
+  input  logic        epoch_pending,
   output logic [1:0]  marker,
 
   // Requesters, highest priority first
@@ -59,7 +60,9 @@
   end
 
   // Copy SCALE to the banks' staging register after every change and after
-  // either reset, so that it is in place before any resample marker arrives
+  // either reset, so that it is in place before any resample marker arrives.
+  // A resample marker placed before a register reset loads the copy when it
+  // leaves its bank queue, so the copy after that reset waits for it.
   always_ff @(posedge clk_core) begin
     if (request_clear)
       config_pending <= 1'b1;
@@ -70,7 +73,7 @@
   end
 
   // Arbitrate the command bus, bin and counter reads first
-  assign config_grant = !read_issue && config_pending && core_ready;
+  assign config_grant = !read_issue && config_pending && core_ready && !epoch_pending;
   assign list_grant   = !read_issue && !config_grant && list_request && core_ready;
 
   always_comb begin
--- a/rtl/top/hpt_top.sv
+++ b/rtl/top/hpt_top.sv
@@ -74,6 +74,7 @@
   logic [7:0]             read_addr;
   logic [16:0]            threshold_staged;
   logic [15:0]            scale_staged;
+  logic                   epoch_pending;
   logic                   result_toggle;
   logic [CURVE_WIDTH-1:0] result;
 
@@ -382,7 +383,8 @@
     .threshold     (threshold_staged),
     .scale         (scale_staged),
     .result_toggle (result_toggle),
-    .result        (result)
+    .result        (result),
+    .epoch_pending (epoch_pending)
   );
 
   hpt_command u_command (
@@ -395,6 +397,7 @@
     .write_addr   (write_addr),
     .write_marker (write_data[1:0]),
     .scale        (scale_staged),
+    .epoch_pending (epoch_pending),
     .marker       (marker),
     .read_issue   (read_issue),
     .read_op      (read_op),
