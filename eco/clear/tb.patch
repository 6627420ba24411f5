--- a/tb/tca_tb.sv
+++ b/tb/tca_tb.sv
@@ -14,8 +14,9 @@
   localparam logic [11:0] ADDR_ORDER_ERRORS = 12'h024;
   localparam logic [11:0] ADDR_DROPPED      = 12'h028;
 
-  localparam logic [31:0] ID_VALUE     = 32'h7CA0_0200;   // LANES in bits 7:0
+  localparam logic [31:0] ID_VALUE     = 32'h7CA0_0300;   // LANES in bits 7:0
   localparam logic [31:0] MASK_CTRL    = 32'h0000_0003;
+  localparam logic [31:0] CTRL_CLEAR   = 32'h0000_0004;   // CLEAR_COUNTS, write only
   localparam logic [31:0] MASK_PATTERN = 32'h0000_00FF;
   localparam logic [31:0] MASK_STATUS  = 32'h0000_0003;
   localparam logic [31:0] MASK_HALF    = 32'h0000_FFFF;
@@ -83,6 +84,12 @@
   localparam int CLEAR_TRIES     = 4;
   localparam int TILE_FOLLOW     = 4600;
 
+  // COUNTER CLEAR
+  localparam int CLEAR_POLL_READS  = 64;
+  localparam int CLEAR_TAIL_READS  = 4;
+  localparam int CLEAR_MARKS       = 3000;
+  localparam int CLEAR_FIRST_PIXEL = 16;
+
   // CLOCKS AND RESETS
   real  period_ns;
   logic core_clk;
@@ -1620,6 +1627,321 @@
     settle_counters("after both saturation legs");
   endtask
 
+  // COUNTER CLEAR
+
+  function automatic string register_name(input logic [11:0] address);
+    case (address)
+      ADDR_TILES:        return "TILES";
+      ADDR_ORDER_ERRORS: return "ORDER_ERRORS";
+      ADDR_DROPPED:      return "DROPPED";
+      default:           return $sformatf("0x%03h", address);
+    endcase
+  endfunction
+
+  task automatic settle_clear_counts(input string what);
+    wait_input_drained(4 * COUNT_TOP);
+    wait_cycles(COUNT_SETTLE_CYCLES);
+    expect_counters(tiles_counted, saturated(expected_errors), saturated(expected_dropped), what);
+  endtask
+
+  task automatic expect_ctrl(input logic [31:0] ctrl, input string what);
+    reg_expect(ADDR_CTRL, ctrl & MASK_CTRL, MASK_CTRL | CTRL_CLEAR, what);
+  endtask
+
+  // Starts from the counters as read, after an update of unknown size was lost
+  task automatic resync_counts();
+    logic [31:0] value;
+    wait_input_drained(4 * COUNT_TOP);
+    wait_cycles(COUNT_SETTLE_CYCLES);
+    reg_read(ADDR_TILES, value);
+    tiles_counted = int'(value[15:0]);
+    reg_read(ADDR_ORDER_ERRORS, value);
+    expected_errors = int'(value[15:0]);
+    reg_read(ADDR_DROPPED, value);
+    expected_dropped = int'(value[15:0]);
+  endtask
+
+  // Learns the spacing of updates from back-to-back reads of a counter that the stream keeps moving.
+  // The most frequent spacing wins, the shorter one on a tie.
+  task automatic learn_period(input logic [11:0] poll, output int period);
+    int last;
+    int spacing;
+    int votes [int];
+    string seen;
+    ahb_list.delete();
+    repeat (CADENCE_READS) ahb_queue(0, poll);
+    ahb_go();
+    last = -1;
+    period = 0;
+    seen = "";
+    for (int index = 1; index < CADENCE_READS; index++) begin
+      if (ahb_list[index].rdata === ahb_list[index - 1].rdata)
+        continue;
+      if (last >= 0) begin
+        spacing = index - last;
+        seen = {seen, $sformatf(" %0d", spacing)};
+        votes[spacing] = votes.exists(spacing) ? votes[spacing] + 1 : 1;
+      end
+      last = index;
+    end
+    foreach (votes[spacing])
+      if (period == 0 || votes[spacing] > votes[period])
+        period = spacing;
+    $display("update spacing of %s in hclk cycles:%s, taking %0d", register_name(poll), seen, period);
+    if (period < 3)
+      fail($sformatf("updates of %s come %0d hclk cycles apart, too close to clear between them",
+                     register_name(poll), period));
+  endtask
+
+  // Reads poll back to back until it changes and returns two cycles after the update, with the bus
+  // idle, so that the caller's next transfer has its address phase in cycle updated + 2.
+  task automatic poll_update(input logic [11:0] poll, output longint updated, output int value);
+    logic [15:0] previous;
+    logic [15:0] current;
+    updated = -1;
+    value = -1;
+    ahb_list.delete();
+    ahb_queue(0, poll);
+    @(posedge hclk);
+    #(DRIVE_SKEW_NS);
+    ahb_drive_address(0);
+    @(posedge hclk);
+    #(DRIVE_SKEW_NS);
+    previous = 'x;
+    for (int read = 0; read < CLEAR_POLL_READS; read++) begin
+      @(negedge hclk);
+      if (ahb_hready !== 1'b1 || ahb_hresp !== 1'b0)
+        fail($sformatf("read of %s while polling: no OKAY without wait state", register_name(poll)));
+      current = ahb_hrdata[15:0];
+      @(posedge hclk);
+      #(DRIVE_SKEW_NS);
+      if (read > 0 && current !== previous) begin
+        updated = hclk_cycle - 2;
+        value = int'(current);
+        ahb_drive_address(-1);
+        return;
+      end
+      previous = current;
+    end
+    ahb_drive_address(-1);
+    fail($sformatf("%s did not change in %0d reads", register_name(poll), CLEAR_POLL_READS));
+  endtask
+
+  // Writes CTRL with CLEAR_COUNTS so that its data phase falls delay cycles behind an update of poll,
+  // and reads the counters in the three cycles right behind it, first the one named. Updates come at
+  // least three cycles apart, so the last read of poll before the write gives its value when cleared.
+  task automatic clear_behind_update(input logic [11:0] poll, input int delay, input logic [31:0] ctrl,
+                                     input logic [11:0] first, output int last_read, output int behind [3],
+                                     output bit seen);
+    longint updated;
+    int value;
+    logic [11:0] order [3];
+    order = '{first, (first == ADDR_DROPPED) ? ADDR_TILES : first + 12'h4,
+              (first == ADDR_TILES) ? ADDR_DROPPED : (first == ADDR_ORDER_ERRORS) ? ADDR_TILES : ADDR_ORDER_ERRORS};
+    seen = 0;
+    poll_update(poll, updated, value);
+    if (updated < 0)
+      return;
+    ahb_list.delete();
+    repeat (delay - 3) ahb_queue(0, poll);
+    ahb_queue(1, ADDR_CTRL, ctrl | CTRL_CLEAR);
+    foreach (order[index])
+      ahb_queue(0, order[index]);
+    ahb_queue(0, ADDR_CTRL);
+    repeat (CLEAR_TAIL_READS) ahb_queue(0, poll);
+    ahb_run();
+    seen = 1;
+    last_read = (delay > 3) ? int'(ahb_list[delay - 4].rdata[15:0]) : value;
+    foreach (order[index])
+      behind[(order[index] - ADDR_TILES) / 4] = int'(ahb_list[delay - 2 + index].rdata[15:0]);
+    compare_register(ADDR_CTRL, ahb_list[delay + 1].rdata, ctrl & MASK_CTRL, MASK_CTRL | CTRL_CLEAR,
+                     "CTRL behind a clearing write");
+    $display("clear in hclk cycle %0d, %0d behind an update of %s: %s read 0x%04h before it, behind it TILES 0x%04h, ORDER_ERRORS 0x%04h, DROPPED 0x%04h",
+             updated + delay, delay, register_name(poll), register_name(poll), last_read, behind[0], behind[1],
+             behind[2]);
+  endtask
+
+  // Checks the values read behind a clear during a stream of broken marks, which step ORDER_ERRORS and
+  // DROPPED alike and TILES not at all, then moves the expected counts to what came after the clear.
+  // Where the read right behind saw an update, the next one is at least three cycles later, so the
+  // other two reads must show the same step. Otherwise one update may fall between the reads.
+  function automatic void rebase_after_clear(input int last_read, input int behind [3], input logic [11:0] first,
+                                             input string what);
+    if (behind[0] != 0)
+      fail($sformatf("%s: TILES read 0x%04h behind the clear, expected 0", what, behind[0]));
+    if (first != ADDR_TILES && behind[(first - ADDR_TILES) / 4] != 0) begin
+      if (behind[1] != behind[2] || behind[1] > 255)
+        fail($sformatf("%s: ORDER_ERRORS 0x%04h and DROPPED 0x%04h behind a clear in the cycle of an update, expected its step in both",
+                       what, behind[1], behind[2]));
+    end else if (behind[1] > 255 || behind[2] > 255) begin
+      fail($sformatf("%s: ORDER_ERRORS 0x%04h and DROPPED 0x%04h behind the clear, expected at most one step",
+                     what, behind[1], behind[2]));
+    end
+    if (last_read > expected_dropped)
+      fail($sformatf("%s: DROPPED read 0x%04h before the clear, more than the %0d beats dropped", what, last_read,
+                     expected_dropped));
+    tiles_counted = 0;
+    expected_dropped -= last_read;
+    expected_errors = expected_dropped;
+  endfunction
+
+  task automatic test_clear();
+    logic [31:0] ctrl;
+    logic [31:0] values [3];
+    logic [11:0] address;
+    int  last_read;
+    int  behind [3];
+    int  period;
+    int  slips [CLEAR_TRIES];
+    int  tiles_before;
+    bit  seen;
+    bit  met;
+
+    load_case(0, "typical");
+    program_config(0);
+    ctrl = config_word(0, 0) & MASK_CTRL;
+    clear_counters("before the clears");
+    tiles_counted = 0;
+
+    // Every counter away from zero
+    push_tile(0, 0);
+    expect_tile(0, 0);
+    wait_outputs(2 * tile_budget());
+    tiles_counted = 1;
+    push_broken_marks(40);
+    push_dropped_beats(25);
+    settle_clear_counts("before the quiet clears");
+
+    // Word writes of CTRL without CLEAR_COUNTS
+    values = '{ctrl, 32'hFFFF_FFFB, 32'h0000_0008};
+    foreach (values[index]) begin
+      reg_write(ADDR_CTRL, values[index]);
+      expect_ctrl(values[index], "CTRL after a write without CLEAR_COUNTS");
+      expect_counters(tiles_counted, expected_errors, expected_dropped,
+                      $sformatf("after a CTRL write of 0x%08h", values[index]));
+    end
+    reg_write(ADDR_CTRL, ctrl);
+
+    // Refused sizes with CLEAR_COUNTS and the other CTRL bits flipped
+    for (int size = 0; size < 4; size++) begin
+      if (size == 2)
+        continue;
+      ahb_list.delete();
+      ahb_queue(1, ADDR_CTRL, (ctrl ^ MASK_CTRL) | CTRL_CLEAR, 3'(size), 1);
+      ahb_go();
+      expect_ctrl(ctrl, $sformatf("CTRL after a size-%0d write", size));
+      expect_counters(tiles_counted, expected_errors, expected_dropped,
+                      $sformatf("after a size-%0d CTRL write with CLEAR_COUNTS", size));
+    end
+
+    // Quiet clears, each read right behind by another counter. ENABLE and OVERRIDE take every value,
+    // ENABLE 0 last, since the refills need it.
+    for (int index = 0; index < 3; index++) begin
+      address = ADDR_TILES + 12'(4 * index);
+      values[index] = (index == 0) ? (ctrl ^ 32'h2) : (index == 1) ? 32'h3 : 32'h0;
+      if (index != 0) begin
+        push_broken_marks(10 + index);
+        push_dropped_beats(5);
+        settle_clear_counts($sformatf("before quiet clear %0d", index));
+      end
+      ahb_list.delete();
+      ahb_queue(1, ADDR_CTRL, values[index] | CTRL_CLEAR);
+      ahb_queue(0, address);
+      ahb_queue(0, ADDR_CTRL);
+      ahb_go();
+      compare_register(address, ahb_list[1].rdata, 0, MASK_HALF,
+                       $sformatf("%s read right behind a quiet clear", register_name(address)));
+      compare_register(ADDR_CTRL, ahb_list[2].rdata, values[index] & MASK_CTRL, MASK_CTRL | CTRL_CLEAR,
+                       "CTRL right behind a clearing write");
+      tiles_counted = 0;
+      expected_errors = 0;
+      expected_dropped = 0;
+      expect_counters(0, 0, 0, $sformatf("after quiet clear %0d", index));
+    end
+    reg_write(ADDR_CTRL, ctrl);
+
+    // Clears while tile 1 is in pass 2 and the broken marks behind it flow
+    push_broken_marks(10);
+    push_dropped_beats(7);
+    settle_clear_counts("before the clears in a stream");
+    push_tile(0, 1);
+    expect_tile(0, 1);
+    push_broken_marks(CLEAR_MARKS);
+    wait_output_pixel(CLEAR_FIRST_PIXEL, 2 * tile_budget());
+    tiles_before = tiles_seen;
+    for (int index = 0; index < 3; index++) begin
+      clear_behind_update(ADDR_DROPPED, 3, ctrl, ADDR_TILES + 12'(4 * index), last_read, behind, seen);
+      if (!seen)
+        return;
+      rebase_after_clear(last_read, behind, ADDR_TILES + 12'(4 * index), $sformatf("clear %0d in a stream", index));
+    end
+    if (out_pixel > PIXELS - CLEAR_FIRST_PIXEL || tiles_seen != tiles_before || input_queue.size() == 0)
+      fail("bench timing: the clears in a stream were not inside tile 1's pass 2 with the marks flowing");
+    wait_outputs(2 * tile_budget());
+    tiles_counted = 1;
+    settle_clear_counts("after the clears in a stream");
+
+    // ORDER_ERRORS held at the top, DROPPED below it as the counter that shows the updates
+    for (int attempt = 0; attempt < CLEAR_TRIES; attempt++) begin
+      push_broken_marks(COUNT_TOP + SATURATE_MARGIN - expected_errors);
+      settle_clear_counts($sformatf("top attempt %0d, ORDER_ERRORS at the top", attempt));
+      reg_write(ADDR_DROPPED, 32'h0);
+      expected_dropped = 0;
+      expected_errors = COUNT_TOP;
+      expect_counters(tiles_counted, COUNT_TOP, 0, $sformatf("top attempt %0d, DROPPED cleared", attempt));
+
+      push_broken_marks(CLEAR_MARKS);
+      wait_cycles(COUNT_SETTLE_CYCLES);
+      learn_period(ADDR_DROPPED, period);
+      if (failures != 0)
+        return;
+      slips = '{0, 1, -1, 2};
+      clear_behind_update(ADDR_DROPPED, (period + slips[attempt] < 3) ? 3 : period + slips[attempt], ctrl, ADDR_ORDER_ERRORS, last_read, behind, seen);
+      if (!seen)
+        return;
+      met = behind[1] != 0;
+      $display("clear with ORDER_ERRORS at the top, attempt %0d: %s", attempt,
+               met ? "met an update" : "missed the updates");
+      if (met) begin
+        rebase_after_clear(last_read, behind, ADDR_ORDER_ERRORS, "clear with ORDER_ERRORS at the top");
+        settle_clear_counts("after the clear with ORDER_ERRORS at the top");
+        break;
+      end
+      resync_counts();
+      if (attempt == CLEAR_TRIES - 1)
+        fail($sformatf("no clear with ORDER_ERRORS at the top met an update in %0d tries", CLEAR_TRIES));
+    end
+
+    // CLEAR_COUNTS as the first transfer after hresetn, with broken marks flowing across the reset.
+    // Events that had not crossed arrive afterwards in both error counters alike.
+    push_broken_marks(CLEAR_MARKS);
+    wait_cycles(COUNT_SETTLE_CYCLES);
+    hreset_pulse();
+    ahb_list.delete();
+    ahb_queue(1, ADDR_CTRL, 32'h3 | CTRL_CLEAR);
+    ahb_queue(0, ADDR_CTRL);
+    ahb_queue(0, ADDR_TILES);
+    ahb_run();
+    compare_register(ADDR_CTRL, ahb_list[1].rdata, 32'h3, MASK_CTRL | CTRL_CLEAR,
+                     "CTRL behind a clearing write in the first cycle after hresetn");
+    compare_register(ADDR_TILES, ahb_list[2].rdata, 0, MASK_HALF, "TILES after hresetn");
+    reg_write(ADDR_CTRL, ctrl);
+    wait_input_drained(4 * CLEAR_MARKS);
+    wait_cycles(COUNT_SETTLE_CYCLES);
+    ahb_list.delete();
+    ahb_queue(0, ADDR_ORDER_ERRORS);
+    ahb_queue(0, ADDR_DROPPED);
+    ahb_go();
+    if (ahb_list[0].rdata[15:0] !== ahb_list[1].rdata[15:0] || ahb_list[0].rdata[15:0] == 0 ||
+        int'(ahb_list[0].rdata[15:0]) > CLEAR_MARKS)
+      fail($sformatf("after the clear behind hresetn ORDER_ERRORS reads 0x%04h and DROPPED 0x%04h, expected one count of 1 to %0d",
+                     ahb_list[0].rdata[15:0], ahb_list[1].rdata[15:0], CLEAR_MARKS));
+    expected_errors = int'(ahb_list[0].rdata[15:0]);
+    expected_dropped = expected_errors;
+    tiles_counted = 0;
+    settle_clear_counts("at the end of the clear test");
+  endtask
+
   task automatic expect_config_written(input string what);
     ahb_list.delete();
     ahb_queue(0, ADDR_CTRL);
@@ -1656,6 +1978,7 @@
       "":            return 0.0;
       "resets_both": return 1.0e6;
       "saturate":    return 1.0e6;
+      "clear":       return 1.0e6;
       default:       return 1.0e5;
     endcase
   endfunction
@@ -1695,6 +2018,7 @@
       "stall":       test_stall();
       "regs":        test_regs();
       "saturate":    test_saturate();
+      "clear":       test_clear();
       default:       fail($sformatf("unknown test '%s'", name));
     endcase
   endtask
