--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -44,7 +44,7 @@
   localparam logic [9:0] WORD_ERRORS  = 10'h009;
   localparam logic [9:0] WORD_DROPPED = 10'h00A;
 
-  localparam logic [31:0] ID_VALUE = {16'h7CA0, 8'h01, 8'(tca_pkg::LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h7CA0, 8'h02, 8'(tca_pkg::LANES)};
   localparam logic [15:0] TEMP_RESET = 16'h3F80;
 
   // ADDRESS PHASE
@@ -86,6 +86,15 @@
   logic [15:0] order_errors_next;
   logic [15:0] dropped_next;
 
+  // ERROR COUNTER STEP
+  // The error counters stop at 0xFFFF, so that a source that keeps failing
+  // never reads as healthy again. The step may cross the top by up to 255.
+  function automatic logic [15:0] saturating_add(logic [15:0] count, logic [7:0] step);
+    logic [16:0] sum;
+    sum = {1'b0, count} + 17'(step);
+    return sum[16] ? 16'hFFFF : sum[15:0];
+  endfunction
+
   // A clear and an increment in one cycle leave the increment, because the
   // clear is applied first.
   always_comb begin
@@ -119,8 +128,8 @@
 
     if (count_valid) begin
       tiles_next = tiles_next + 16'(tiles_step);
-      order_errors_next = order_errors_next + 16'(errors_step);
-      dropped_next = dropped_next + 16'(dropped_step);
+      order_errors_next = saturating_add(order_errors_next, errors_step);
+      dropped_next = saturating_add(dropped_next, dropped_step);
     end
   end
 
