--- a/tb/tca_tb.sv
+++ b/tb/tca_tb.sv
@@ -13,12 +13,15 @@
   localparam logic [11:0] ADDR_TILES        = 12'h020;
   localparam logic [11:0] ADDR_ORDER_ERRORS = 12'h024;
   localparam logic [11:0] ADDR_DROPPED      = 12'h028;
+  localparam logic [11:0] ADDR_COUNTS_CLEAR = 12'h02C;
 
-  localparam logic [31:0] ID_VALUE     = 32'h7CA0_0200;   // LANES in bits 7:0
+  localparam logic [31:0] ID_VALUE     = 32'h7CA0_0400;   // LANES in bits 7:0
   localparam logic [31:0] MASK_CTRL    = 32'h0000_0003;
   localparam logic [31:0] MASK_PATTERN = 32'h0000_00FF;
   localparam logic [31:0] MASK_STATUS  = 32'h0000_0003;
   localparam logic [31:0] MASK_HALF    = 32'h0000_FFFF;
+  localparam logic [31:0] MASK_WORD    = 32'hFFFF_FFFF;
+  localparam logic [31:0] CTRL_BIT2    = 32'h0000_0004;   // not stored, clears nothing
   localparam logic [31:0] TEMP_RESET   = 32'h0000_3F80;
   localparam logic [31:0] STATUS_BUSY  = 32'h0000_0001;
   localparam logic [31:0] STATUS_CORE_RESET = 32'h0000_0002;
@@ -83,6 +86,18 @@
   localparam int CLEAR_TRIES     = 4;
   localparam int TILE_FOLLOW     = 4600;
 
+  // COUNTS_CLEAR
+  localparam int CLEAR_POLL_READS    = 64;
+  localparam int CLEAR_LEARN_UPDATES = 12;
+  localparam int CLEAR_LEARN_READS   = 160;
+  localparam int CLEAR_CLIMB_READS   = 1024;
+  localparam int CLEAR_TAIL_READS    = 4;
+  localparam int CLEAR_MARKS         = 3000;
+  localparam int CLEAR_FIRST_PIXEL   = 16;
+  localparam int CLEAR_LEAD          = 400;    // ORDER_ERRORS ahead of DROPPED on the way to the top
+  localparam int CLEAR_CLIMB         = 200;    // DROPPED short of the top when its polling starts
+  localparam int CLEAR_AFTER_RESET   = 500;
+
   // CLOCKS AND RESETS
   real  period_ns;
   logic core_clk;
@@ -226,6 +241,9 @@
   bit           crossed_wide;                        // an update passed the top by more than one
   bit           saturated_tile_done;
 
+  // COUNTS_CLEAR STATE
+  longint       update_cycles [$];                  // hclk cycles of the updates seen by the last poll
+
   // CHECKS
 
   function automatic void fail(input string message);
@@ -1620,6 +1638,492 @@
     settle_counters("after both saturation legs");
   endtask
 
+  // COUNTS_CLEAR
+
+  function automatic string register_name(input logic [11:0] address);
+    case (address)
+      ADDR_CTRL:         return "CTRL";
+      ADDR_TILES:        return "TILES";
+      ADDR_ORDER_ERRORS: return "ORDER_ERRORS";
+      ADDR_DROPPED:      return "DROPPED";
+      ADDR_COUNTS_CLEAR: return "COUNTS_CLEAR";
+      default:           return $sformatf("0x%03h", address);
+    endcase
+  endfunction
+
+  function automatic int expected_count(input logic [11:0] address);
+    case (address)
+      ADDR_TILES:        return tiles_counted;
+      ADDR_ORDER_ERRORS: return saturated(expected_errors);
+      default:           return saturated(expected_dropped);
+    endcase
+  endfunction
+
+  // With the stream quiet, CTRL holds ctrl and the counters hold the bench's counts
+  task automatic expect_nothing_cleared(input logic [31:0] ctrl, input string what);
+    reg_expect(ADDR_CTRL, ctrl & MASK_CTRL, MASK_WORD, {what, ", CTRL"});
+    expect_counters(tiles_counted, saturated(expected_errors), saturated(expected_dropped), what);
+  endtask
+
+  // Takes the counters as read once the stream has drained, after an update of unknown size was lost
+  task automatic resync_counts(input string what);
+    wait_input_drained(4 * COUNT_TOP);
+    wait_cycles(COUNT_SETTLE_CYCLES);
+    ahb_list.delete();
+    ahb_queue(0, ADDR_TILES);
+    ahb_queue(0, ADDR_ORDER_ERRORS);
+    ahb_queue(0, ADDR_DROPPED);
+    ahb_go();
+    tiles_counted = int'(ahb_list[0].rdata[15:0]);
+    expected_errors = int'(ahb_list[1].rdata[15:0]);
+    expected_dropped = int'(ahb_list[2].rdata[15:0]);
+    $display("%s: taking TILES %0d, ORDER_ERRORS %0d, DROPPED %0d", what, tiles_counted, expected_errors,
+             expected_dropped);
+  endtask
+
+  // Where the events before a clear are known only to within a range, the error counters must agree
+  // and land in it once the stream has drained, and the bench then takes their value
+  task automatic expect_counts_within(input int low, input int high, input string what);
+    logic [15:0] errors;
+    logic [15:0] dropped;
+    ahb_list.delete();
+    ahb_queue(0, ADDR_TILES);
+    ahb_queue(0, ADDR_ORDER_ERRORS);
+    ahb_queue(0, ADDR_DROPPED);
+    ahb_go();
+    errors = ahb_list[1].rdata[15:0];
+    dropped = ahb_list[2].rdata[15:0];
+    compare_register(ADDR_TILES, ahb_list[0].rdata, tiles_counted, MASK_HALF, {what, ", TILES"});
+    if (errors !== dropped || int'(dropped) < low || int'(dropped) > high)
+      fail($sformatf("%s: ORDER_ERRORS reads 0x%04h and DROPPED 0x%04h, expected one count of %0d to %0d", what,
+                     errors, dropped, low, high));
+    expected_errors = int'(dropped);
+    expected_dropped = int'(dropped);
+  endtask
+
+  // Reads poll back to back until it has changed count times, the last time to target unless target is
+  // negative, and returns two cycles after that update with the bus idle, so that the caller's next
+  // transfer has its address phase in cycle updated + 2. The cycles of all changes seen are kept.
+  task automatic poll_update(input logic [11:0] poll, input int count, input int target, input int reads,
+                             output longint updated, output int value, output int earlier);
+    logic [15:0] previous;
+    logic [15:0] current;
+    updated = -1;
+    value = -1;
+    earlier = -1;
+    update_cycles.delete();
+    ahb_list.delete();
+    ahb_queue(0, poll);
+    @(posedge hclk);
+    #(DRIVE_SKEW_NS);
+    ahb_drive_address(0);
+    @(posedge hclk);
+    #(DRIVE_SKEW_NS);
+    previous = 'x;
+    for (int read = 0; read < reads; read++) begin
+      @(negedge hclk);
+      if (ahb_hready !== 1'b1 || ahb_hresp !== 1'b0)
+        fail($sformatf("read of %s while polling: no OKAY without wait state", register_name(poll)));
+      current = ahb_hrdata[15:0];
+      @(posedge hclk);
+      #(DRIVE_SKEW_NS);
+      if (read > 0 && current !== previous) begin
+        update_cycles.push_back(hclk_cycle - 2);
+        if (update_cycles.size() >= count && (target < 0 || int'(current) == target)) begin
+          updated = hclk_cycle - 2;
+          value = int'(current);
+          earlier = int'(previous);
+          ahb_drive_address(-1);
+          return;
+        end
+      end
+      previous = current;
+    end
+    ahb_drive_address(-1);
+    fail($sformatf("%s did not reach %0d changes%s in %0d reads", register_name(poll), count,
+                   (target < 0) ? "" : $sformatf(" and 0x%04h", target), reads));
+  endtask
+
+  // The updates come from a handshake between two unrelated clocks, so their spacing follows a short
+  // pattern. The next spacing is taken from where the last three spacings came before in the same
+  // order, else the most frequent spacing is taken.
+  function automatic int next_spacing();
+    int spacings [$];
+    int votes [int];
+    int count;
+    int best;
+    string seen;
+    seen = "";
+    for (int index = 1; index < update_cycles.size(); index++) begin
+      spacings.push_back(int'(update_cycles[index] - update_cycles[index - 1]));
+      seen = {seen, $sformatf(" %0d", spacings[index - 1])};
+    end
+    count = spacings.size();
+    best = 0;
+    for (int start = count - 4; start >= 0 && best == 0; start--)
+      if (spacings[start] == spacings[count - 3] && spacings[start + 1] == spacings[count - 2] &&
+          spacings[start + 2] == spacings[count - 1])
+        best = spacings[start + 3];
+    if (best == 0) begin
+      foreach (spacings[index])
+        votes[spacings[index]] = votes.exists(spacings[index]) ? votes[spacings[index]] + 1 : 1;
+      foreach (votes[spacing])
+        if (best == 0 || votes[spacing] > votes[best])
+          best = spacing;
+    end
+    $display("update spacings in hclk cycles:%s, next %0d", seen, best);
+    if (best < 3)
+      fail($sformatf("updates come %0d hclk cycles apart, too close to time a clear", best));
+    return best;
+  endfunction
+
+  // Writes COUNTS_CLEAR so that its data phase falls delay cycles behind the update that poll_update
+  // returned from, then reads the counters in the three cycles right behind it, first the one named,
+  // and then COUNTS_CLEAR and CTRL. Updates come at least three cycles apart, so the last read of poll
+  // before the write gives its value when cleared, except when an update falls on the cycle after that
+  // read, and the caller must allow for that where the clear missed the update.
+  task automatic clear_behind_update(input logic [11:0] poll, input longint updated, input int value,
+                                     input int delay, input logic [31:0] data, input logic [11:0] first,
+                                     input logic [31:0] ctrl, output int last_read, output int behind [3]);
+    logic [11:0] order [3];
+    order = '{first, (first == ADDR_DROPPED) ? ADDR_TILES : first + 12'h4,
+              (first == ADDR_TILES) ? ADDR_DROPPED : (first == ADDR_ORDER_ERRORS) ? ADDR_TILES : ADDR_ORDER_ERRORS};
+    ahb_list.delete();
+    repeat (delay - 3) ahb_queue(0, poll);
+    ahb_queue(1, ADDR_COUNTS_CLEAR, data);
+    foreach (order[index])
+      ahb_queue(0, order[index]);
+    ahb_queue(0, ADDR_COUNTS_CLEAR);
+    ahb_queue(0, ADDR_CTRL);
+    repeat (CLEAR_TAIL_READS) ahb_queue(0, poll);
+    ahb_run();
+    last_read = (delay > 3) ? int'(ahb_list[delay - 4].rdata[15:0]) : value;
+    foreach (order[index])
+      behind[(order[index] - ADDR_TILES) / 4] = int'(ahb_list[delay - 2 + index].rdata[15:0]);
+    compare_register(ADDR_COUNTS_CLEAR, ahb_list[delay + 1].rdata, 0, MASK_WORD, "COUNTS_CLEAR read behind a clear");
+    compare_register(ADDR_CTRL, ahb_list[delay + 2].rdata, ctrl & MASK_CTRL, MASK_WORD, "CTRL behind a clear");
+    $display("COUNTS_CLEAR 0x%08h in hclk cycle %0d, %0d behind an update of %s: %s read 0x%04h before it, behind it TILES 0x%04h, ORDER_ERRORS 0x%04h, DROPPED 0x%04h",
+             data, updated + delay, delay, register_name(poll), register_name(poll), last_read, behind[0], behind[1],
+             behind[2]);
+  endtask
+
+  // Checks the reads behind a clear during a stream of broken marks, which step ORDER_ERRORS and
+  // DROPPED alike and TILES not at all. Where the read right behind saw an update, the next one is at
+  // least three cycles later, so the other error counter must show the same step. Otherwise an update
+  // may fall between the reads.
+  function automatic void check_behind_clear(input int behind [3], input logic [11:0] first, input string what);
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
+  endfunction
+
+  // Moves the expected counts to the events after the clear, from DROPPED as read just before it
+  function automatic void rebase_after_clear(input int last_read, input string what);
+    if (last_read > expected_dropped)
+      fail($sformatf("%s: DROPPED read 0x%04h before the clear, more than the %0d beats dropped", what, last_read,
+                     expected_dropped));
+    tiles_counted = 0;
+    expected_dropped -= last_read;
+    expected_errors = expected_dropped;
+  endfunction
+
+  task automatic test_counts_clear();
+    logic [31:0] ctrl;
+    logic [31:0] values [3];
+    logic [11:0] aliases [8];
+    logic [11:0] address;
+    logic [11:0] others [2];
+    longint updated;
+    int  value;
+    int  earlier;
+    int  last_read;
+    int  behind [3];
+    int  slips [CLEAR_TRIES];
+    int  delay;
+    int  tiles_before;
+    int  slack;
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
+    settle_counters("before the quiet clears");
+
+    // Other sizes get ERROR and clear nothing
+    for (int size = 0; size < 4; size++) begin
+      if (size == 2)
+        continue;
+      ahb_list.delete();
+      ahb_queue(1, ADDR_COUNTS_CLEAR, 32'hFFFF_FFFF, 3'(size), 1);
+      ahb_go();
+      expect_nothing_cleared(ctrl, $sformatf("after a size-%0d write of COUNTS_CLEAR", size));
+      ahb_list.delete();
+      ahb_queue(0, ADDR_COUNTS_CLEAR, 0, 3'(size), 1);
+      ahb_go();
+      expect_nothing_cleared(ctrl, $sformatf("after a size-%0d read of COUNTS_CLEAR", size));
+    end
+
+    // Neighbours of 0x02C in every address bit but bit 2, and writes that are no transfer
+    aliases = '{12'h00C, 12'h03C, 12'h06C, 12'h0AC, 12'h12C, 12'h22C, 12'h42C, 12'h82C};
+    ahb_list.delete();
+    foreach (aliases[index])
+      ahb_queue(1, aliases[index], 32'hFFFF_FFFF);
+    ahb_queue(1, ADDR_COUNTS_CLEAR, 32'hFFFF_FFFF, 3'd2, 0, 0);
+    ahb_queue(1, ADDR_COUNTS_CLEAR, 32'hFFFF_FFFF, 3'd2, 0, 1, HTRANS_IDLE);
+    ahb_go();
+    expect_nothing_cleared(ctrl, "after writes near COUNTS_CLEAR and writes that are no transfer");
+
+    // Word reads of COUNTS_CLEAR
+    ahb_list.delete();
+    repeat (3) ahb_queue(0, ADDR_COUNTS_CLEAR);
+    ahb_go();
+    foreach (ahb_list[index])
+      compare_register(ADDR_COUNTS_CLEAR, ahb_list[index].rdata, 0, MASK_WORD, "word read of COUNTS_CLEAR");
+    expect_nothing_cleared(ctrl, "after word reads of COUNTS_CLEAR");
+
+    // CTRL writes with bit 2 set, each counter read right behind one of them
+    values = '{ctrl | CTRL_BIT2, 32'hFFFF_FFFF, CTRL_BIT2};
+    foreach (values[index]) begin
+      address = ADDR_TILES + 12'(4 * index);
+      ahb_list.delete();
+      ahb_queue(1, ADDR_CTRL, values[index]);
+      ahb_queue(0, address);
+      ahb_queue(0, ADDR_CTRL);
+      ahb_go();
+      compare_register(address, ahb_list[1].rdata, expected_count(address), MASK_HALF,
+                       $sformatf("%s read right behind a CTRL write of 0x%08h", register_name(address), values[index]));
+      compare_register(ADDR_CTRL, ahb_list[2].rdata, values[index] & MASK_CTRL, MASK_WORD,
+                       $sformatf("CTRL read right behind a write of 0x%08h", values[index]));
+      expect_nothing_cleared(values[index], $sformatf("after a CTRL write of 0x%08h", values[index]));
+    end
+    reg_write(ADDR_CTRL, ctrl);
+
+    // Quiet clears with any data, each read right behind by another counter
+    values = '{32'h0000_0000, 32'hFFFF_FFFF, CTRL_BIT2};
+    for (int index = 0; index < 3; index++) begin
+      address = ADDR_TILES + 12'(4 * index);
+      if (index != 0) begin
+        push_broken_marks(10 + index);
+        push_dropped_beats(5);
+        settle_counters($sformatf("before quiet clear %0d", index));
+      end
+      ahb_list.delete();
+      ahb_queue(1, ADDR_COUNTS_CLEAR, values[index]);
+      ahb_queue(0, address);
+      ahb_queue(0, ADDR_COUNTS_CLEAR);
+      ahb_queue(0, ADDR_CTRL);
+      ahb_go();
+      compare_register(address, ahb_list[1].rdata, 0, MASK_HALF,
+                       $sformatf("%s read right behind a quiet clear", register_name(address)));
+      compare_register(ADDR_COUNTS_CLEAR, ahb_list[2].rdata, 0, MASK_WORD, "COUNTS_CLEAR read behind a quiet clear");
+      compare_register(ADDR_CTRL, ahb_list[3].rdata, ctrl, MASK_WORD, "CTRL behind a quiet clear");
+      tiles_counted = 0;
+      expected_errors = 0;
+      expected_dropped = 0;
+      expect_counters(0, 0, 0, $sformatf("after quiet clear %0d with data 0x%08h", index, values[index]));
+    end
+
+    // Clears while tile 1 is in pass 2 and the broken marks behind it flow
+    push_broken_marks(10);
+    push_dropped_beats(7);
+    settle_counters("before the clears in a stream");
+    push_tile(0, 1);
+    expect_tile(0, 1);
+    push_broken_marks(CLEAR_MARKS);
+    wait_output_pixel(CLEAR_FIRST_PIXEL, 2 * tile_budget());
+    tiles_before = tiles_seen;
+    values = '{32'h5A5A_A5A5, 32'h0000_0001, 32'h8000_0000};
+    for (int index = 0; index < 3; index++) begin
+      poll_update(ADDR_DROPPED, 1, -1, CLEAR_POLL_READS, updated, value, earlier);
+      if (updated < 0)
+        return;
+      clear_behind_update(ADDR_DROPPED, updated, value, 3, values[index], ADDR_TILES + 12'(4 * index), ctrl,
+                          last_read, behind);
+      check_behind_clear(behind, ADDR_TILES + 12'(4 * index), $sformatf("clear %0d in a stream", index));
+      rebase_after_clear(last_read, $sformatf("clear %0d in a stream", index));
+    end
+
+    // One more timed onto an update. A clear that misses may have come right behind an update that the
+    // reads did not see, so the counts after it are known to within one step.
+    slips = '{0, 1, -1, 2};
+    slack = 0;
+    met = 0;
+    for (int attempt = 0; attempt < CLEAR_TRIES && !met; attempt++) begin
+      poll_update(ADDR_DROPPED, CLEAR_LEARN_UPDATES, -1, CLEAR_LEARN_READS, updated, value, earlier);
+      if (updated < 0)
+        return;
+      delay = next_spacing() + slips[attempt];
+      clear_behind_update(ADDR_DROPPED, updated, value, (delay < 3) ? 3 : delay, 32'h0000_FFFF, ADDR_DROPPED,
+                          ctrl, last_read, behind);
+      met = behind[2] != 0;
+      check_behind_clear(behind, ADDR_DROPPED, "timed clear in a stream");
+      if (met)
+        $display("timed clear in a stream, attempt %0d: met an update", attempt);
+      else
+        $display("timed clear in a stream, attempt %0d: missed the updates", attempt);
+      rebase_after_clear(last_read, "timed clear in a stream");
+      if (!met)
+        slack += 255;
+    end
+    if (!met)
+      fail($sformatf("no timed clear in a stream met an update in %0d tries: no read right behind one showed a step",
+                     CLEAR_TRIES));
+
+    // Reads of COUNTS_CLEAR and a CTRL write with bit 2 set while the counts go on
+    ahb_list.delete();
+    for (int index = 0; index < 16; index++) begin
+      ahb_queue(0, ADDR_COUNTS_CLEAR);
+      ahb_queue(0, ADDR_DROPPED);
+    end
+    ahb_queue(1, ADDR_CTRL, ctrl | CTRL_BIT2);
+    ahb_queue(0, ADDR_DROPPED);
+    ahb_queue(0, ADDR_CTRL);
+    ahb_go();
+    for (int index = 0; index < 16; index++) begin
+      compare_register(ADDR_COUNTS_CLEAR, ahb_list[2 * index].rdata, 0, MASK_WORD, "COUNTS_CLEAR read in a stream");
+      if (index > 0 && ahb_list[2 * index + 1].rdata[15:0] < ahb_list[2 * index - 1].rdata[15:0])
+        fail($sformatf("DROPPED fell from 0x%04h to 0x%04h while COUNTS_CLEAR was read", ahb_list[2 * index - 1].rdata[15:0],
+                       ahb_list[2 * index + 1].rdata[15:0]));
+    end
+    if (ahb_list[33].rdata[15:0] < ahb_list[31].rdata[15:0])
+      fail($sformatf("DROPPED fell from 0x%04h to 0x%04h behind a CTRL write with bit 2 set", ahb_list[31].rdata[15:0],
+                     ahb_list[33].rdata[15:0]));
+    compare_register(ADDR_CTRL, ahb_list[34].rdata, ctrl, MASK_WORD, "CTRL behind a write with bit 2 set in a stream");
+
+    if (out_pixel > PIXELS - CLEAR_FIRST_PIXEL || tiles_seen != tiles_before || input_queue.size() == 0)
+      fail("bench timing: the clears in a stream were not inside tile 1's pass 2 with the marks flowing");
+    wait_outputs(2 * tile_budget());
+    tiles_counted = 1;
+    wait_input_drained(4 * COUNT_TOP);
+    wait_cycles(COUNT_SETTLE_CYCLES);
+    expect_counts_within(expected_dropped - slack, expected_dropped, "after the clears in a stream");
+
+    // Own-address writes, each with the other two counters away from zero and read right behind
+    push_broken_marks(3);
+    push_dropped_beats(20);
+    settle_counters("before the own-address writes");
+    values = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0004};
+    for (int step = 0; step < 3; step++) begin
+      address = ADDR_TILES + 12'(4 * ((step + 1) % 3));
+      others = '{ADDR_TILES + 12'(4 * ((step + 2) % 3)), ADDR_TILES + 12'(4 * (step % 3))};
+      if (step != 0) begin
+        push_broken_marks(7);
+        push_dropped_beats(4);
+        settle_counters($sformatf("before the write of %s", register_name(address)));
+      end
+      ahb_list.delete();
+      ahb_queue(1, address, values[step]);
+      ahb_queue(0, others[0]);
+      ahb_queue(0, others[1]);
+      ahb_queue(0, address);
+      ahb_go();
+      foreach (others[index])
+        compare_register(others[index], ahb_list[1 + index].rdata, expected_count(others[index]), MASK_HALF,
+                         $sformatf("%s read behind a write of %s", register_name(others[index]), register_name(address)));
+      compare_register(address, ahb_list[3].rdata, 0, MASK_HALF, $sformatf("%s after its own write", register_name(address)));
+      case (address)
+        ADDR_TILES:        tiles_counted = 0;
+        ADDR_ORDER_ERRORS: expected_errors = 0;
+        default:           expected_dropped = 0;
+      endcase
+      expect_nothing_cleared(ctrl, $sformatf("after the write of %s", register_name(address)));
+    end
+
+    // ORDER_ERRORS and DROPPED at the top, DROPPED the last to reach it, so that its reads show the
+    // updates until the one before the clear. Tile 2 leaves TILES at 1 for the first try.
+    for (int attempt = 0; attempt < CLEAR_TRIES; attempt++) begin
+      clear_settled_counters();
+      if (attempt == 0) begin
+        push_tile(0, 2);
+        expect_tile(0, 2);
+      end
+      push_broken_marks(CLEAR_LEAD);
+      if (attempt == 0) begin
+        wait_outputs(2 * tile_budget());
+        tiles_counted = 1;
+      end
+      settle_counters($sformatf("top attempt %0d, ORDER_ERRORS and DROPPED alike", attempt));
+      reg_write(ADDR_DROPPED, 32'h0);
+      expected_dropped = 0;
+      push_broken_marks(COUNT_TOP - CLEAR_CLIMB);
+      settle_counters($sformatf("top attempt %0d, ORDER_ERRORS at the top", attempt));
+
+      push_broken_marks(CLEAR_MARKS);
+      poll_update(ADDR_DROPPED, CLEAR_LEARN_UPDATES, COUNT_TOP, CLEAR_CLIMB_READS, updated, value, earlier);
+      if (updated < 0)
+        return;
+      delay = next_spacing() + slips[attempt];
+      clear_behind_update(ADDR_DROPPED, updated, value, (delay < 3) ? 3 : delay, 32'h0000_0000, ADDR_ORDER_ERRORS,
+                          ctrl, last_read, behind);
+      if (last_read != COUNT_TOP)
+        fail($sformatf("DROPPED read 0x%04h just before the clear at the top, expected 0xFFFF", last_read));
+      met = behind[1] != 0;
+      check_behind_clear(behind, ADDR_ORDER_ERRORS, "clear with ORDER_ERRORS and DROPPED at the top");
+      if (met)
+        $display("clear with ORDER_ERRORS and DROPPED at the top, attempt %0d: met an update", attempt);
+      else
+        $display("clear with ORDER_ERRORS and DROPPED at the top, attempt %0d: missed the updates", attempt);
+      if (!met) begin
+        resync_counts($sformatf("after top attempt %0d", attempt));
+        if (attempt == CLEAR_TRIES - 1)
+          fail($sformatf("no clear at the top met an update in %0d tries: no read right behind one showed a step",
+                         CLEAR_TRIES));
+        continue;
+      end
+
+      // DROPPED reached the top in an update from before, so the events after the clear are the beats
+      // dropped since its own write, less earlier and less that update's step of COUNT_TOP - earlier to 255
+      tiles_counted = 0;
+      wait_input_drained(4 * CLEAR_MARKS);
+      wait_cycles(COUNT_SETTLE_CYCLES);
+      expect_counts_within(expected_dropped - earlier - 255, expected_dropped - COUNT_TOP,
+                           "after the clear with ORDER_ERRORS and DROPPED at the top");
+      break;
+    end
+
+    // COUNTS_CLEAR as the first transfer after hresetn, with broken marks flowing across the reset.
+    // Events that had not crossed arrive afterwards in both error counters alike.
+    push_broken_marks(CLEAR_MARKS);
+    wait_cycles(COUNT_SETTLE_CYCLES);
+    hreset_pulse();
+    ahb_list.delete();
+    ahb_queue(1, ADDR_COUNTS_CLEAR, 32'hFFFF_FFFF);
+    ahb_queue(0, ADDR_TILES);
+    ahb_queue(0, ADDR_COUNTS_CLEAR);
+    ahb_queue(1, ADDR_CTRL, ctrl);
+    ahb_queue(0, ADDR_CTRL);
+    ahb_run();
+    compare_register(ADDR_TILES, ahb_list[1].rdata, 0, MASK_HALF, "TILES right behind a clear in the first cycle after hresetn");
+    compare_register(ADDR_COUNTS_CLEAR, ahb_list[2].rdata, 0, MASK_WORD, "COUNTS_CLEAR after hresetn");
+    compare_register(ADDR_CTRL, ahb_list[4].rdata, ctrl, MASK_WORD, "CTRL after hresetn");
+    tiles_counted = 0;
+    wait_input_drained(4 * CLEAR_MARKS);
+    wait_cycles(COUNT_SETTLE_CYCLES);
+    expect_counts_within(1, CLEAR_MARKS, "after the clear behind hresetn");
+
+    // Every event after that is counted
+    push_broken_marks(CLEAR_AFTER_RESET);
+    push_dropped_beats(9);
+    settle_counters("at the end of the COUNTS_CLEAR test");
+  endtask
+
   task automatic expect_config_written(input string what);
     ahb_list.delete();
     ahb_queue(0, ADDR_CTRL);
@@ -1656,6 +2160,7 @@
       "":            return 0.0;
       "resets_both": return 1.0e6;
       "saturate":    return 1.0e6;
+      "counts_clear": return 1.0e6;
       default:       return 1.0e5;
     endcase
   endfunction
@@ -1695,6 +2200,7 @@
       "stall":       test_stall();
       "regs":        test_regs();
       "saturate":    test_saturate();
+      "counts_clear": test_counts_clear();
       default:       fail($sformatf("unknown test '%s'", name));
     endcase
   endtask
