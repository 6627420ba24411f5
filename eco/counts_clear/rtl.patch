--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -43,8 +43,9 @@
   localparam logic [9:0] WORD_TILES   = 10'h008;
   localparam logic [9:0] WORD_ERRORS  = 10'h009;
   localparam logic [9:0] WORD_DROPPED = 10'h00A;
+  localparam logic [9:0] WORD_COUNTS_CLEAR = 10'h00B;
 
-  localparam logic [31:0] ID_VALUE = {16'h7CA0, 8'h02, 8'(tca_pkg::LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h7CA0, 8'h04, 8'(tca_pkg::LANES)};
   localparam logic [15:0] TEMP_RESET = 16'h3F80;
 
   // ADDRESS PHASE
@@ -122,6 +123,11 @@
         WORD_TILES: tiles_next = 16'd0;
         WORD_ERRORS: order_errors_next = 16'd0;
         WORD_DROPPED: dropped_next = 16'd0;
+        WORD_COUNTS_CLEAR: begin
+          tiles_next = 16'd0;
+          order_errors_next = 16'd0;
+          dropped_next = 16'd0;
+        end
         default: ;
       endcase
     end
