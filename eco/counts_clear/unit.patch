--- a/tests/unit/regs/tb_regs.sv
+++ b/tests/unit/regs/tb_regs.sv
@@ -10,10 +10,12 @@
   localparam int  PRINT_LIMIT   = 40;
 
   localparam logic [11:0] ADDR_ID           = 12'h000;
+  localparam logic [11:0] ADDR_CTRL         = 12'h004;
   localparam logic [11:0] ADDR_TILES        = 12'h020;
   localparam logic [11:0] ADDR_ORDER_ERRORS = 12'h024;
   localparam logic [11:0] ADDR_DROPPED      = 12'h028;
-  localparam logic [31:0] ID_VALUE          = {16'h7CA0, 8'h02, 8'(tca_pkg::LANES)};
+  localparam logic [11:0] ADDR_COUNTS_CLEAR = 12'h02C;
+  localparam logic [31:0] ID_VALUE          = {16'h7CA0, 8'h04, 8'(tca_pkg::LANES)};
 
   localparam int OP_IDLE  = 0;
   localparam int OP_READ  = 1;
@@ -30,6 +32,7 @@
   logic [11:0] ahb_haddr = '0;
   logic [1:0]  ahb_htrans = 2'b00;
   logic        ahb_hwrite = 1'b0;
+  logic [2:0]  ahb_hsize = 3'd2;
   logic [15:0] ahb_hwdata = '0;
   logic [31:0] ahb_hrdata;
   logic        ahb_hreadyout;
@@ -50,8 +53,8 @@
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
@@ -72,6 +75,7 @@
   int          tiles_model;
   int          errors_model;
   int          dropped_model;
+  int          ctrl_model;
   bit          write_pending;
   logic [11:0] write_address;
   logic [15:0] write_data;
@@ -80,12 +84,15 @@
   int          failures;
   int          top_crossings;                        // updates that passed 0xFFFF by more than one
   int          top_clears;                           // clears in the cycle of an update at or near the top
+  int          counts_clears;                        // COUNTS_CLEAR writes in the cycle of an update
 
   function automatic string counter_name(input logic [11:0] address);
     case (address)
       ADDR_TILES:        return "TILES";
       ADDR_ORDER_ERRORS: return "ORDER_ERRORS";
       ADDR_DROPPED:      return "DROPPED";
+      ADDR_CTRL:         return "CTRL";
+      ADDR_COUNTS_CLEAR: return "COUNTS_CLEAR";
       default:           return "ID";
     endcase
   endfunction
@@ -95,6 +102,8 @@
       ADDR_TILES:        return tiles_model;
       ADDR_ORDER_ERRORS: return errors_model;
       ADDR_DROPPED:      return dropped_model;
+      ADDR_CTRL:         return ctrl_model;
+      ADDR_COUNTS_CLEAR: return 0;
       default:           return ID_VALUE;
     endcase
   endfunction
@@ -134,6 +143,8 @@
                         errors_model, dropped_model);
     if (write_pending && valid && model_value(write_address) + max_step(tiles, errors, dropped) > TOP)
       top_clears++;
+    if (write_pending && valid && write_address == ADDR_COUNTS_CLEAR)
+      counts_clears++;
     if (valid && (errors_model + errors > TOP + 1 || dropped_model + dropped > TOP + 1 ||
                   tiles_model + tiles > TOP + 1))
       top_crossings++;
@@ -143,6 +154,12 @@
         ADDR_TILES:        tiles_model = 0;
         ADDR_ORDER_ERRORS: errors_model = 0;
         ADDR_DROPPED:      dropped_model = 0;
+        ADDR_CTRL:         ctrl_model = int'(write_data[1:0]);
+        ADDR_COUNTS_CLEAR: begin
+          tiles_model = 0;
+          errors_model = 0;
+          dropped_model = 0;
+        end
         default: ;
       endcase
     end
@@ -223,6 +240,99 @@
     expect_read(address, expected, {what, ", one cycle later"});
   endtask
 
+  // COUNTS_CLEAR AND CTRL
+
+  // Brings the counters from cleared to the values given, with steps of up to 255
+  task automatic load_counts(input int tiles, input int errors, input int dropped);
+    clear_all();
+    while (tiles_model != tiles || errors_model != errors || dropped_model != dropped)
+      update((tiles - tiles_model > 255) ? 255 : tiles - tiles_model,
+             (errors - errors_model > 255) ? 255 : errors - errors_model,
+             (dropped - dropped_model > 255) ? 255 : dropped - dropped_model);
+  endtask
+
+  // The write's data phase carries an update and the address phase of a read of the first counter
+  // named, so that read returns the counters as the clear and the update leave them. The other two
+  // counters, COUNTS_CLEAR and CTRL follow with no update.
+  task automatic counts_clear_with_update(input logic [15:0] data, input logic [11:0] first, input bit valid,
+                                          input int tiles, input int errors, input int dropped,
+                                          input int tiles_left, input int errors_left, input int dropped_left,
+                                          input string what);
+    logic [31:0] value;
+    logic [11:0] order [3];
+    int          left [3];
+    int          ctrl;
+    order = '{first, (first == ADDR_DROPPED) ? ADDR_TILES : first + 12'h4,
+              (first == ADDR_TILES) ? ADDR_DROPPED : (first == ADDR_ORDER_ERRORS) ? ADDR_TILES : ADDR_ORDER_ERRORS};
+    left = '{tiles_left, errors_left, dropped_left};
+    ctrl = ctrl_model;
+    bus_cycle(OP_WRITE, ADDR_COUNTS_CLEAR, data, 0, 0, 0, 0, value);
+    bus_cycle(OP_READ, order[0], 16'h0000, valid, tiles, errors, dropped, value);
+    if (value !== 32'(left[(order[0] - ADDR_TILES) / 4]))
+      fail($sformatf("%s: %s read right behind the COUNTS_CLEAR write gives 0x%08h, expected 0x%08h", what,
+                     counter_name(order[0]), value, left[(order[0] - ADDR_TILES) / 4]));
+    for (int index = 1; index < 3; index++)
+      expect_read(order[index], left[(order[index] - ADDR_TILES) / 4], what);
+    expect_read(ADDR_COUNTS_CLEAR, 0, {what, ", COUNTS_CLEAR"});
+    expect_read(ADDR_CTRL, ctrl, {what, ", CTRL"});
+  endtask
+
+  // A write of a counter's own address in the cycle of an update, with that counter read right behind
+  task automatic own_clear_with_update(input logic [11:0] address, input logic [15:0] data, input int tiles,
+                                       input int errors, input int dropped, input int tiles_left,
+                                       input int errors_left, input int dropped_left, input string what);
+    logic [31:0] value;
+    int          left [3];
+    left = '{tiles_left, errors_left, dropped_left};
+    bus_cycle(OP_WRITE, address, data, 0, 0, 0, 0, value);
+    bus_cycle(OP_READ, address, 16'h0000, 1, tiles, errors, dropped, value);
+    if (value !== 32'(left[(address - ADDR_TILES) / 4]))
+      fail($sformatf("%s: %s read right behind its own write gives 0x%08h, expected 0x%08h", what,
+                     counter_name(address), value, left[(address - ADDR_TILES) / 4]));
+    expect_counters(tiles_left, errors_left, dropped_left, what);
+  endtask
+
+  // A transfer of another size gets ERROR in two cycles and must change nothing. The first response
+  // cycle carries an update.
+  task automatic refused_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
+                                  input logic [15:0] data, input int tiles, input int errors, input int dropped,
+                                  input string what);
+    if (write_pending)
+      idle();
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_hwrite = write;
+    ahb_haddr = address;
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
@@ -231,10 +341,12 @@
     int draw;
     for (int index = 0; index < cycles; index++) begin
       draw = $urandom_range(999);
-      case ($urandom_range(2))
+      case ($urandom_range(4))
         0: address = ADDR_TILES;
         1: address = ADDR_ORDER_ERRORS;
-        default: address = ADDR_DROPPED;
+        2: address = ADDR_DROPPED;
+        3: address = ADDR_CTRL;
+        default: address = ADDR_COUNTS_CLEAR;
       endcase
       op = (draw < 2) ? OP_WRITE : (draw < 700) ? OP_READ : OP_IDLE;
       if ($urandom_range(1) == 1)
@@ -258,6 +370,7 @@
     tiles_model = 0;
     errors_model = 0;
     dropped_model = 0;
+    ctrl_model = 0;
     write_pending = 0;
     write_address = '0;
     write_data = '0;
@@ -270,7 +383,7 @@
     hresetn = 1'b1;
 
     // ID and reset values
-    expect_read(ADDR_ID, ID_VALUE, "ID, version 2");
+    expect_read(ADDR_ID, ID_VALUE, "ID, version 4");
     expect_counters(0, 0, 0, "reset values");
 
     // TILES wraps, also by a step of more than one and by a step of 255
@@ -361,6 +474,111 @@
     end
     clear_all();
 
+    // COUNTS_CLEAR in the cycle of an update, near the top and at the wrap, with any data
+    load_counts(16'hFFF0, 16'hFFF0, 16'hFFFE);
+    counts_clear_with_update(16'h0000, ADDR_TILES, 1, 255, 255, 255, 16'h00FF, 16'h00FF, 16'h00FF,
+                             "COUNTS_CLEAR near the top with steps of 255");
+    load_counts(16'hFFFF, 16'hFFFF, 16'hFFFF);
+    counts_clear_with_update(16'hFFFF, ADDR_ORDER_ERRORS, 1, 1, 255, 0, 16'h0001, 16'h00FF, 16'h0000,
+                             "COUNTS_CLEAR at the top with steps of 1, 255 and 0");
+    load_counts(16'hFF80, 16'hFFFF, 16'hFFF0);
+    counts_clear_with_update(16'hA5A5, ADDR_DROPPED, 1, 200, 7, 255, 16'h00C8, 16'h0007, 16'h00FF,
+                             "COUNTS_CLEAR with steps of 200, 7 and 255");
+    load_counts(16'hFFFE, 16'hFFF0, 16'hFFFF);
+    counts_clear_with_update(16'h0004, ADDR_TILES, 1, 2, 16, 255, 16'h0002, 16'h0010, 16'h00FF,
+                             "COUNTS_CLEAR with TILES at 0xFFFE and a step of 2");
+    load_counts(16'h1234, 16'hFFFF, 16'h0001);
+    counts_clear_with_update(16'h5A5A, ADDR_ORDER_ERRORS, 1, 0, 0, 0, 0, 0, 0,
+                             "COUNTS_CLEAR with an update of zero steps");
+    load_counts(16'hFFFF, 16'h0008, 16'hFFFF);
+    counts_clear_with_update(16'h0001, ADDR_DROPPED, 0, 0, 0, 0, 0, 0, 0, "COUNTS_CLEAR with no update");
+
+    // Updates in both cycles of the write and in the next one: only the first is cleared
+    load_counts(16'h0400, 16'h0500, 16'h0600);
+    begin
+      logic [31:0] value;
+      bus_cycle(OP_WRITE, ADDR_COUNTS_CLEAR, 16'h8000, 1, 11, 12, 13, value);
+      bus_cycle(OP_READ, ADDR_ORDER_ERRORS, 16'h0000, 1, 21, 22, 23, value);
+      if (value !== 32'd22)
+        fail($sformatf("ORDER_ERRORS behind a COUNTS_CLEAR write with updates in both cycles gives 0x%08h, expected 0x00000016",
+                       value));
+      update(5, 6, 7);
+      expect_counters(26, 28, 30, "updates in both cycles of a COUNTS_CLEAR write and in the next one");
+    end
+
+    // Clearing writes back to back, each data phase with an update
+    load_counts(16'hFFFF, 16'hFFFF, 16'hFFFF);
+    begin
+      logic [31:0] value;
+      bus_cycle(OP_WRITE, ADDR_COUNTS_CLEAR, 16'h0000, 0, 0, 0, 0, value);
+      bus_cycle(OP_WRITE, ADDR_COUNTS_CLEAR, 16'hFFFF, 1, 40, 50, 60, value);
+      bus_cycle(OP_WRITE, ADDR_TILES, 16'h0000, 1, 4, 5, 6, value);
+      bus_cycle(OP_READ, ADDR_DROPPED, 16'h0000, 1, 1, 2, 3, value);
+      if (value !== 32'd9)
+        fail($sformatf("DROPPED behind two COUNTS_CLEAR writes and a TILES write gives 0x%08h, expected 0x00000009",
+                       value));
+      expect_counters(1, 7, 9, "after two COUNTS_CLEAR writes in a row and a TILES write");
+      update(100, 100, 100);
+      bus_cycle(OP_WRITE, ADDR_ORDER_ERRORS, 16'h0000, 0, 0, 0, 0, value);
+      bus_cycle(OP_WRITE, ADDR_COUNTS_CLEAR, 16'h0000, 1, 8, 9, 10, value);
+      bus_cycle(OP_READ, ADDR_TILES, 16'h0000, 1, 1, 1, 1, value);
+      if (value !== 32'd1)
+        fail($sformatf("TILES behind an ORDER_ERRORS write and a COUNTS_CLEAR write gives 0x%08h, expected 0x00000001",
+                       value));
+      expect_counters(1, 1, 1, "after an ORDER_ERRORS write and a COUNTS_CLEAR write in a row");
+    end
+
+    // Own-address writes clear that counter alone, also in the cycle of an update
+    load_counts(16'hFFF0, 16'hFFF0, 16'hFFFE);
+    own_clear_with_update(ADDR_TILES, 16'hFFFF, 16'h30, 16'h20, 16'h10, 16'h0030, 16'hFFFF, 16'hFFFF,
+                          "TILES written near the top");
+    load_counts(16'h1111, 16'h2222, 16'h3333);
+    own_clear_with_update(ADDR_ORDER_ERRORS, 16'h0000, 1, 2, 3, 16'h1112, 16'h0002, 16'h3336,
+                          "ORDER_ERRORS written in the middle");
+    load_counts(16'hFFFF, 16'hFFFF, 16'hFFFF);
+    own_clear_with_update(ADDR_DROPPED, 16'h0004, 1, 0, 9, 16'h0000, 16'hFFFF, 16'h0009,
+                          "DROPPED written at the top");
+
+    // CTRL writes with bit 2 set keep the counters, with an update in the data phase
+    load_counts(16'hFFF0, 16'hFFF0, 16'hFFFE);
+    begin
+      logic [31:0] value;
+      logic [15:0] data [4];
+      data = '{16'h0004, 16'h0007, 16'hFFFF, 16'hFFFE};
+      foreach (data[index]) begin
+        bus_cycle(OP_WRITE, ADDR_CTRL, data[index], 0, 0, 0, 0, value);
+        bus_cycle(OP_READ, ADDR_TILES + 12'(4 * (index % 3)), 16'h0000, 1, 1, 2, 3, value);
+        expect_read(ADDR_CTRL, int'(data[index][1:0]), $sformatf("CTRL after a write of 0x%04h", data[index]));
+      end
+      expect_counters(16'hFFF4, 16'hFFF8, 16'hFFFF, "after CTRL writes with bit 2 set");
+    end
+
+    // Reads of COUNTS_CLEAR give 0 and change nothing, also in the cycle of an update or of a clear
+    load_counts(16'h0100, 16'h0200, 16'h0300);
+    begin
+      logic [31:0] value;
+      bus_cycle(OP_READ, ADDR_COUNTS_CLEAR, 16'h0000, 1, 1, 2, 3, value);
+      bus_cycle(OP_READ, ADDR_COUNTS_CLEAR, 16'h0000, 0, 0, 0, 0, value);
+      expect_counters(16'h0101, 16'h0202, 16'h0303, "after reads of COUNTS_CLEAR");
+      bus_cycle(OP_WRITE, ADDR_COUNTS_CLEAR, 16'hFFFF, 0, 0, 0, 0, value);
+      bus_cycle(OP_READ, ADDR_COUNTS_CLEAR, 16'h0000, 1, 4, 5, 6, value);
+      if (value !== 32'h0)
+        fail($sformatf("COUNTS_CLEAR read right behind its write gives 0x%08h", value));
+      expect_counters(4, 5, 6, "after a read of COUNTS_CLEAR right behind its write");
+    end
+
+    // Transfers of other sizes to COUNTS_CLEAR get ERROR and clear nothing
+    load_counts(16'h1000, 16'h2000, 16'h3000);
+    for (int size = 0; size < 8; size++) begin
+      if (size == 2)
+        continue;
+      refused_transfer(1, ADDR_COUNTS_CLEAR, 3'(size), 16'hFFFF, 2, 3, 4, $sformatf("size-%0d write of COUNTS_CLEAR", size));
+      expect_counters(tiles_model, errors_model, dropped_model, $sformatf("after a size-%0d write of COUNTS_CLEAR", size));
+      refused_transfer(0, ADDR_COUNTS_CLEAR, 3'(size), 16'h0000, 1, 1, 1, $sformatf("size-%0d read of COUNTS_CLEAR", size));
+    end
+    expect_counters(16'h1000 + 7 * 3, 16'h2000 + 7 * 4, 16'h3000 + 7 * 5, "after the refused transfers");
+    clear_all();
+
     // Random traffic against the model
     random_traffic(RANDOM_CYCLES);
 
@@ -371,12 +589,35 @@
     tiles_model = 0;
     errors_model = 0;
     dropped_model = 0;
+    ctrl_model = 0;
     write_pending = 0;
     expect_counters(0, 0, 0, "after hresetn");
     expect_read(ADDR_ID, ID_VALUE, "ID after hresetn");
+    expect_read(ADDR_CTRL, 0, "CTRL after hresetn");
+
+    // COUNTS_CLEAR in the first cycle after hresetn, with updates in both cycles of the write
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
+      bus_cycle(OP_WRITE, ADDR_COUNTS_CLEAR, 16'h0000, 1, 3, 4, 5, value);
+      bus_cycle(OP_READ, ADDR_TILES, 16'h0000, 1, 9, 10, 11, value);
+      if (value !== 32'h9)
+        fail($sformatf("TILES behind COUNTS_CLEAR in the first cycle after hresetn gives 0x%08h, expected 0x00000009",
+                       value));
+      expect_counters(9, 10, 11, "after COUNTS_CLEAR in the first cycle after hresetn");
+      expect_read(ADDR_CTRL, 0, "CTRL after COUNTS_CLEAR in the first cycle after hresetn");
+    end
 
-    $display("%0d reads checked over %0d hclk cycles, %0d updates passed the top by more than one, %0d clears met an update near the top, %0d failed",
-             checks, cycle_count, top_crossings, top_clears, failures);
+    $display("%0d reads checked over %0d hclk cycles, %0d updates passed the top by more than one, %0d clears met an update near the top, %0d COUNTS_CLEAR writes met an update, %0d failed",
+             checks, cycle_count, top_crossings, top_clears, counts_clears, failures);
     if (failures != 0)
       $fatal(1, "%0d checks failed", failures);
     $display("BENCH PASS");
