--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -44,7 +44,7 @@
   localparam logic [9:0] WORD_ERRORS  = 10'h009;
   localparam logic [9:0] WORD_DROPPED = 10'h00A;
 
-  localparam logic [31:0] ID_VALUE = {16'h7CA0, 8'h02, 8'(tca_pkg::LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h7CA0, 8'h03, 8'(tca_pkg::LANES)};
   localparam logic [15:0] TEMP_RESET = 16'h3F80;
 
   // ADDRESS PHASE
@@ -113,6 +113,12 @@
         WORD_CTRL: begin
           ctrl_enable_next = ahb_hwdata[0];
           ctrl_override_next = ahb_hwdata[1];
+          // CLEAR_COUNTS clears the three counters as a write to each would.
+          if (ahb_hwdata[2]) begin
+            tiles_next = 16'd0;
+            order_errors_next = 16'd0;
+            dropped_next = 16'd0;
+          end
         end
         WORD_PATTERN: pattern_next = ahb_hwdata[7:0];
         WORD_TEMP0: temp_next[0] = ahb_hwdata;
