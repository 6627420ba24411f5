--- a/tests/unit/regs/tb_regs.sv
+++ b/tests/unit/regs/tb_regs.sv
@@ -10,15 +10,18 @@
   localparam int  PRINT_LIMIT   = 40;
 
   localparam logic [11:0] ADDR_ID           = 12'h000;
+  localparam logic [11:0] ADDR_CTRL         = 12'h004;
   localparam logic [11:0] ADDR_TILES        = 12'h020;
   localparam logic [11:0] ADDR_ORDER_ERRORS = 12'h024;
   localparam logic [11:0] ADDR_DROPPED      = 12'h028;
-  localparam logic [31:0] ID_VALUE          = {16'h7CA0, 8'h02, 8'(tca_pkg::LANES)};
+  localparam logic [31:0] ID_VALUE          = {16'h7CA0, 8'h03, 8'(tca_pkg::LANES)};
 
   localparam int OP_IDLE  = 0;
   localparam int OP_READ  = 1;
   localparam int OP_WRITE = 2;
 
+  localparam logic [15:0] CTRL_CLEAR = 16'h0004;
+
   // CLOCK AND RESET
   logic hclk = 1'b0;
   logic hresetn = 1'b0;
@@ -30,6 +33,7 @@
   logic [11:0] ahb_haddr = '0;
   logic [1:0]  ahb_htrans = 2'b00;
   logic        ahb_hwrite = 1'b0;
+  logic [2:0]  ahb_hsize = 3'd2;
   logic [15:0] ahb_hwdata = '0;
   logic [31:0] ahb_hrdata;
   logic        ahb_hreadyout;
@@ -50,8 +54,8 @@
     .ahb_haddr     (ahb_haddr[11:2]),
     .ahb_htrans    (ahb_htrans),
     .ahb_hwrite    (ahb_hwrite),
-    .ahb_hsize     (3'd2),
-    .ahb_hready    (1'b1),
+    .ahb_hsize     (ahb_hsize),
+    .ahb_hready    (ahb_hreadyout),
     .ahb_hwdata    (ahb_hwdata),
     .ahb_hrdata    (ahb_hrdata),
     .ahb_hreadyout (ahb_hreadyout),
@@ -72,6 +76,7 @@
   int          tiles_model;
   int          errors_model;
   int          dropped_model;
+  int          ctrl_model;
   bit          write_pending;
   logic [11:0] write_address;
   logic [15:0] write_data;
@@ -80,12 +85,14 @@
   int          failures;
   int          top_crossings;                        // updates that passed 0xFFFF by more than one
   int          top_clears;                           // clears in the cycle of an update at or near the top
+  int          ctrl_clears;                          // CLEAR_COUNTS writes in the cycle of an update
 
   function automatic string counter_name(input logic [11:0] address);
     case (address)
       ADDR_TILES:        return "TILES";
       ADDR_ORDER_ERRORS: return "ORDER_ERRORS";
       ADDR_DROPPED:      return "DROPPED";
+      ADDR_CTRL:         return "CTRL";
       default:           return "ID";
     endcase
   endfunction
@@ -95,6 +102,7 @@
       ADDR_TILES:        return tiles_model;
       ADDR_ORDER_ERRORS: return errors_model;
       ADDR_DROPPED:      return dropped_model;
+      ADDR_CTRL:         return ctrl_model;
       default:           return ID_VALUE;
     endcase
   endfunction
@@ -134,6 +142,8 @@
                         errors_model, dropped_model);
     if (write_pending && valid && model_value(write_address) + max_step(tiles, errors, dropped) > TOP)
       top_clears++;
+    if (write_pending && valid && write_address == ADDR_CTRL && write_data[2])
+      ctrl_clears++;
     if (valid && (errors_model + errors > TOP + 1 || dropped_model + dropped > TOP + 1 ||
                   tiles_model + tiles > TOP + 1))
       top_crossings++;
@@ -143,6 +153,14 @@
         ADDR_TILES:        tiles_model = 0;
         ADDR_ORDER_ERRORS: errors_model = 0;
         ADDR_DROPPED:      dropped_model = 0;
+        ADDR_CTRL: begin
+          ctrl_model = int'(write_data[1:0]);
+          if (write_data[2]) begin
+            tiles_model = 0;
+            errors_model = 0;
+            dropped_model = 0;
+          end
+        end
         default: ;
       endcase
     end
@@ -223,6 +241,70 @@
     expect_read(address, expected, {what, ", one cycle later"});
   endtask
 
+  // CLEAR_COUNTS
+  // The write's data phase carries an update and the address phase of a read of the first counter
+  // named, so that read returns the counters as the clear and the update leave them. The other two
+  // counters and CTRL follow with no update.
+  task automatic clear_counts_with_update(input logic [15:0] data, input logic [11:0] first, input bit valid,
+                                          input int tiles, input int errors, input int dropped,
+                                          input int tiles_left, input int errors_left, input int dropped_left,
+                                          input string what);
+    logic [31:0] value;
+    logic [11:0] order [3];
+    int          left [3];
+    order = '{first, (first == ADDR_DROPPED) ? ADDR_TILES : first + 12'h4,
+              (first == ADDR_TILES) ? ADDR_DROPPED : (first == ADDR_ORDER_ERRORS) ? ADDR_TILES : ADDR_ORDER_ERRORS};
+    left = '{tiles_left, errors_left, dropped_left};
+    bus_cycle(OP_WRITE, ADDR_CTRL, data, 0, 0, 0, 0, value);
+    bus_cycle(OP_READ, order[0], 16'h0000, valid, tiles, errors, dropped, value);
+    if (value !== 32'(left[(order[0] - ADDR_TILES) / 4]))
+      fail($sformatf("%s: %s read right behind the CTRL write gives 0x%08h, expected 0x%08h", what,
+                     counter_name(order[0]), value, left[(order[0] - ADDR_TILES) / 4]));
+    for (int index = 1; index < 3; index++)
+      expect_read(order[index], left[(order[index] - ADDR_TILES) / 4], what);
+    expect_read(ADDR_CTRL, int'(data[1:0]), {what, ", CTRL"});
+  endtask
+
+  // A CTRL write of another size gets ERROR in two cycles and must change nothing. The first
+  // response cycle carries an update.
+  task automatic refused_ctrl_write(input logic [2:0] size, input logic [15:0] data, input int tiles,
+                                    input int errors, input int dropped, input string what);
+    if (write_pending)
+      idle();
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_hwrite = 1'b1;
+    ahb_haddr = ADDR_CTRL;
+    ahb_hsize = size;
+    count_valid = 1'b0;
+    @(posedge hclk);
+    #(DRIVE_SKEW_NS);
+    cycle_count++;
+    if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1)
+      fail($sformatf("%s: first response cycle gives HREADYOUT %b HRESP %b, expected 0 1", what, ahb_hreadyout,
+                     ahb_hresp));
+    ahb_hsel = 1'b0;
+    ahb_htrans = 2'b00;
+    ahb_hwrite = 1'b0;
+    ahb_hsize = 3'd2;
+    ahb_hwdata = data;
+    count_valid = 1'b1;
+    tiles_step = 8'(tiles);
+    errors_step = 8'(errors);
+    dropped_step = 8'(dropped);
+    tiles_model = (tiles_model + tiles) % (TOP + 1);
+    errors_model = saturated(errors_model + errors);
+    dropped_model = saturated(dropped_model + dropped);
+    @(posedge hclk);
+    #(DRIVE_SKEW_NS);
+    cycle_count++;
+    count_valid = 1'b0;
+    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
+      fail($sformatf("%s: second response cycle gives HREADYOUT %b HRESP %b, expected 1 1", what, ahb_hreadyout,
+                     ahb_hresp));
+    idle();
+  endtask
+
   // RANDOM TRAFFIC
   task automatic random_traffic(input int cycles);
     logic [31:0] value;
@@ -231,10 +313,11 @@
     int draw;
     for (int index = 0; index < cycles; index++) begin
       draw = $urandom_range(999);
-      case ($urandom_range(2))
+      case ($urandom_range(3))
         0: address = ADDR_TILES;
         1: address = ADDR_ORDER_ERRORS;
-        default: address = ADDR_DROPPED;
+        2: address = ADDR_DROPPED;
+        default: address = ADDR_CTRL;
       endcase
       op = (draw < 2) ? OP_WRITE : (draw < 700) ? OP_READ : OP_IDLE;
       if ($urandom_range(1) == 1)
@@ -258,6 +341,7 @@
     tiles_model = 0;
     errors_model = 0;
     dropped_model = 0;
+    ctrl_model = 0;
     write_pending = 0;
     write_address = '0;
     write_data = '0;
@@ -270,7 +354,7 @@
     hresetn = 1'b1;
 
     // ID and reset values
-    expect_read(ADDR_ID, ID_VALUE, "ID, version 2");
+    expect_read(ADDR_ID, ID_VALUE, "ID, version 3");
     expect_counters(0, 0, 0, "reset values");
 
     // TILES wraps, also by a step of more than one and by a step of 255
@@ -361,6 +445,73 @@
     end
     clear_all();
 
+    // CLEAR_COUNTS near the top and at the wrap, each with an update in the clear's cycle
+    updates(256, 255, 255, 255);
+    update(16'hF0, 16'hF0, 16'hFE);
+    expect_counters(16'hFFF0, 16'hFFF0, 16'hFFFE, "near the top before CLEAR_COUNTS");
+    clear_counts_with_update(CTRL_CLEAR | 16'h1, ADDR_TILES, 1, 255, 255, 255, 16'h00FF, 16'h00FF, 16'h00FF,
+                             "CLEAR_COUNTS near the top with steps of 255");
+    clear_all();
+    updates(257, 255, 255, 255);
+    expect_counters(16'hFFFF, 16'hFFFF, 16'hFFFF, "all three at 0xFFFF");
+    clear_counts_with_update(CTRL_CLEAR | 16'h2, ADDR_ORDER_ERRORS, 1, 1, 255, 0, 16'h0001, 16'h00FF, 16'h0000,
+                             "CLEAR_COUNTS at the top with steps of 1, 255 and 0");
+    updates(258, 255, 255, 255);
+    clear_counts_with_update(CTRL_CLEAR | 16'h3, ADDR_DROPPED, 1, 7, 0, 200, 16'h0007, 16'h0000, 16'h00C8,
+                             "CLEAR_COUNTS at the top with steps of 7, 0 and 200");
+    updates(3, 100, 90, 80);
+    clear_counts_with_update(CTRL_CLEAR, ADDR_TILES, 0, 0, 0, 0, 0, 0, 0, "CLEAR_COUNTS with no update");
+    updates(3, 100, 90, 80);
+    clear_counts_with_update(CTRL_CLEAR | 16'hFFF8, ADDR_ORDER_ERRORS, 1, 0, 0, 0, 0, 0, 0,
+                             "CLEAR_COUNTS with every other bit set and an update of zero steps");
+
+    // Two clearing writes back to back, each data phase with an update
+    updates(257, 255, 255, 255);
+    begin
+      logic [31:0] value;
+      bus_cycle(OP_WRITE, ADDR_CTRL, CTRL_CLEAR | 16'h1, 0, 0, 0, 0, value);
+      bus_cycle(OP_WRITE, ADDR_CTRL, CTRL_CLEAR | 16'h3, 1, 40, 50, 60, value);
+      bus_cycle(OP_READ, ADDR_DROPPED, 16'h0000, 1, 4, 5, 6, value);
+      if (value !== 32'h6)
+        fail($sformatf("DROPPED behind two clearing writes gives 0x%08h, expected 0x00000006", value));
+      expect_counters(4, 5, 6, "after two clearing writes in a row");
+      expect_read(ADDR_CTRL, 3, "CTRL after two clearing writes in a row");
+    end
+
+    // CTRL writes without CLEAR_COUNTS keep the counters, with an update in the data phase
+    clear_all();
+    updates(256, 255, 255, 255);
+    update(16'hF0, 16'hF0, 16'hFE);
+    begin
+      logic [31:0] value;
+      bus_cycle(OP_WRITE, ADDR_CTRL, 16'hFFFB, 0, 0, 0, 0, value);
+      bus_cycle(OP_READ, ADDR_TILES, 16'h0000, 1, 255, 255, 255, value);
+      if (value !== 32'h00EF)
+        fail($sformatf("TILES behind a CTRL write without CLEAR_COUNTS gives 0x%08h, expected 0x000000EF", value));
+      expect_counters(16'h00EF, 16'hFFFF, 16'hFFFF, "after a CTRL write of 0xFFFB");
+      expect_read(ADDR_CTRL, 3, "CTRL after a write of 0xFFFB");
+      bus_cycle(OP_WRITE, ADDR_CTRL, 16'h0000, 0, 0, 0, 0, value);
+      bus_cycle(OP_READ, ADDR_ORDER_ERRORS, 16'h0000, 1, 1, 1, 1, value);
+      expect_counters(16'h00F0, 16'hFFFF, 16'hFFFF, "after a CTRL write of 0");
+      expect_read(ADDR_CTRL, 0, "CTRL after a write of 0");
+    end
+
+    // CTRL writes of other sizes with CLEAR_COUNTS get ERROR and change nothing
+    begin
+      logic [31:0] value;
+      bus_cycle(OP_WRITE, ADDR_CTRL, 16'h0002, 0, 0, 0, 0, value);
+      idle();
+    end
+    for (int size = 0; size < 8; size++) begin
+      if (size == 2)
+        continue;
+      refused_ctrl_write(3'(size), 16'hFFFF, 2, 3, 4, $sformatf("size-%0d CTRL write", size));
+      expect_counters(tiles_model, errors_model, dropped_model, $sformatf("after a size-%0d CTRL write", size));
+      expect_read(ADDR_CTRL, 2, $sformatf("CTRL after a size-%0d write", size));
+    end
+    expect_counters(16'h00F0 + 7 * 2, 16'hFFFF, 16'hFFFF, "after the refused CTRL writes");
+    clear_all();
+
     // Random traffic against the model
     random_traffic(RANDOM_CYCLES);
 
@@ -371,12 +522,34 @@
     tiles_model = 0;
     errors_model = 0;
     dropped_model = 0;
+    ctrl_model = 0;
     write_pending = 0;
     expect_counters(0, 0, 0, "after hresetn");
     expect_read(ADDR_ID, ID_VALUE, "ID after hresetn");
 
-    $display("%0d reads checked over %0d hclk cycles, %0d updates passed the top by more than one, %0d clears met an update near the top, %0d failed",
-             checks, cycle_count, top_crossings, top_clears, failures);
+    // CLEAR_COUNTS in the first cycle after hresetn, with updates in both cycles of the write
+    updates(3, 100, 90, 80);
+    hresetn = 1'b0;
+    repeat (4) idle();
+    hresetn = 1'b1;
+    tiles_model = 0;
+    errors_model = 0;
+    dropped_model = 0;
+    ctrl_model = 0;
+    write_pending = 0;
+    begin
+      logic [31:0] value;
+      bus_cycle(OP_WRITE, ADDR_CTRL, CTRL_CLEAR | 16'h3, 1, 3, 4, 5, value);
+      bus_cycle(OP_READ, ADDR_TILES, 16'h0000, 1, 9, 10, 11, value);
+      if (value !== 32'h9)
+        fail($sformatf("TILES behind CLEAR_COUNTS in the first cycle after hresetn gives 0x%08h, expected 0x00000009",
+                       value));
+      expect_counters(9, 10, 11, "after CLEAR_COUNTS in the first cycle after hresetn");
+      expect_read(ADDR_CTRL, 3, "CTRL after a write in the first cycle after hresetn");
+    end
+
+    $display("%0d reads checked over %0d hclk cycles, %0d updates passed the top by more than one, %0d clears met an update near the top, %0d CLEAR_COUNTS writes met an update, %0d failed",
+             checks, cycle_count, top_crossings, top_clears, ctrl_clears, failures);
     if (failures != 0)
       $fatal(1, "%0d checks failed", failures);
     $display("BENCH PASS");
