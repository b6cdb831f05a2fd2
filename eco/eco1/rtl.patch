--- a/rtl/bank/hpt_bank.sv
+++ b/rtl/bank/hpt_bank.sv
@@ -281,7 +281,9 @@
     .value (count_range)
   );
 
-  hpt_bank_counter u_drops (
+  hpt_bank_counter #(
+    .SATURATE (1'b1)
+  ) u_drops (
     .clk   (clk_core),
     .rst   (rst),
     .clear (1'b0),
--- a/rtl/bank/hpt_bank_counter.sv
+++ b/rtl/bank/hpt_bank_counter.sv
@@ -1,6 +1,8 @@
 // Bank event counter
 
-module hpt_bank_counter (
+module hpt_bank_counter #(
+  parameter bit SATURATE = 1'b0
+) (
   input  logic        clk,
   input  logic        rst,
   input  logic        clear,
@@ -15,7 +17,9 @@
   logic [19:0] low_base;
   logic [19:0] high_base;
   logic [19:0] low_next;
+  logic [19:0] high_next;
   logic        carry;
+  logic        full;
 
   // Split the count in two halves. The carry into the upper half comes from
   // flags registered with the lower half, so no carry runs across 40 bits.
@@ -25,6 +29,14 @@
     carry     = !clear && ((inc == 2'd1 && low_ones) ||
                            (inc == 2'd2 && (low_ones || low_ones_less)));
     low_next  = low_base + 20'(inc);
+    high_next = high_base + 20'(carry);
+
+    // Hold at all ones where a carry would leave the upper half
+    full = SATURATE && carry && &high_base;
+    if (full) begin
+      low_next  = '1;
+      high_next = '1;
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -35,7 +47,7 @@
       low_ones_less <= 1'b0;
     end else begin
       low           <= low_next;
-      high          <= high_base + 20'(carry);
+      high          <= high_next;
       low_ones      <= &low_next;
       low_ones_less <= low_next == 20'hffffe;
     end
