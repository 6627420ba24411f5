--- a/tb/tca_tb.sv
+++ b/tb/tca_tb.sv
@@ -14,6 +14,7 @@
   localparam logic [11:0] ADDR_ORDER_ERRORS = 12'h024;
   localparam logic [11:0] ADDR_DROPPED      = 12'h028;
 
+  localparam logic [31:0] ID_VALUE     = 32'h7CA0_0200;   // LANES in bits 7:0
   localparam logic [31:0] MASK_CTRL    = 32'h0000_0003;
   localparam logic [31:0] MASK_PATTERN = 32'h0000_00FF;
   localparam logic [31:0] MASK_STATUS  = 32'h0000_0003;
@@ -70,6 +71,18 @@
   localparam int  SWEEP_STEPS     = 40;
   localparam real SWEEP_STEP_NS   = 0.5;
 
+  // SATURATION
+  localparam int COUNT_TOP       = 32'h0000_FFFF;
+  localparam int SATURATE_LEAD   = 12288;
+  localparam int SATURATE_MARGIN = 96;
+  localparam int CROSSING_BEATS  = 800;
+  localparam int CROSSING_READS  = 120;
+  localparam int HOLD_READS      = 64;
+  localparam int CADENCE_READS   = 24;
+  localparam int CLEAR_BEATS     = 600;
+  localparam int CLEAR_TRIES     = 4;
+  localparam int TILE_FOLLOW     = 4600;
+
   // CLOCKS AND RESETS
   real  period_ns;
   logic core_clk;
@@ -143,6 +156,8 @@
 
   // BENCH STATE
   string  test_name;
+  string  then_name;
+  longint hclk_cycle;
   int     failures;
   int     lanes;
   int     beat_spacing;
@@ -206,6 +221,11 @@
 
   ahb_transfer_t ahb_list [$];
 
+  // SATURATION STATE
+  int           tiles_counted;
+  bit           crossed_wide;                        // an update passed the top by more than one
+  bit           saturated_tile_done;
+
   // CHECKS
 
   function automatic void fail(input string message);
@@ -811,8 +831,8 @@
     logic [31:0] id;
     reg_read(ADDR_ID, id);
     lanes = int'(id[7:0]);
-    if (id[31:8] !== 24'h7CA0_01)
-      fail($sformatf("ID reads 0x%08h, expected 0x7CA001nn", id));
+    if (id[31:8] !== ID_VALUE[31:8])
+      fail($sformatf("ID reads 0x%08h, expected 0x%06hnn", id, ID_VALUE[31:8]));
     if (lanes != 16 && lanes != 8) begin
       fail($sformatf("ID gives LANES = %0d, expected 8 or 16", lanes));
       lanes = 16;
@@ -953,7 +973,7 @@
     reg_expect(ADDR_PATTERN, 32'h0000_00A5, MASK_PATTERN, "write in the first hclk cycle after hresetn");
     reg_write(ADDR_PATTERN, 32'h0000_0000);
     expect_reset_registers("register file after hresetn");
-    reg_expect(ADDR_ID, 32'h7CA0_0100 | 32'(lanes), 32'hFFFF_FFFF, "ID after hresetn");
+    reg_expect(ADDR_ID, ID_VALUE | 32'(lanes), 32'hFFFF_FFFF, "ID after hresetn");
     wait_cycles(COUNT_SETTLE_CYCLES);
     reg_expect(ADDR_STATUS, STATUS_BUSY, MASK_STATUS, "STATUS with a tile in flight after hresetn");
 
@@ -1216,7 +1236,7 @@
     ahb_queue(0, ADDR_ID, 0, 3'd0, 1);
     ahb_go();
     expect_config_written("after ignored and refused writes");
-    reg_expect(ADDR_ID, 32'h7CA0_0100 | 32'(lanes), 32'hFFFF_FFFF, "ID after a write");
+    reg_expect(ADDR_ID, ID_VALUE | 32'(lanes), 32'hFFFF_FFFF, "ID after a write");
     reg_expect(ADDR_STATUS, 0, MASK_STATUS, "STATUS after a write");
 
     // An address phase stretched by another slave's wait state is taken only when HREADY is high
@@ -1301,7 +1321,7 @@
     while (beats_since_start < BEATS_PER_TILE)
       @(posedge core_clk);
     wait_cycles(100);
-    reg_expect(ADDR_ID, 32'h7CA0_0100 | 32'(lanes), 32'hFFFF_FFFF, "ID during a tile");
+    reg_expect(ADDR_ID, ID_VALUE | 32'(lanes), 32'hFFFF_FFFF, "ID during a tile");
     reg_expect(ADDR_STATUS, STATUS_BUSY, MASK_STATUS, "STATUS during a tile");
     program_config(1);
     push_tile(1, 0);
@@ -1328,6 +1348,278 @@
     finish_counts(2, "after tiles B and C");
   endtask
 
+  // SATURATING COUNTERS
+
+  // A start mark with tlast breaks the order at a tile boundary and while dropping, so every such
+  // beat counts one order error and one dropped beat.
+  function automatic void push_broken_marks(input int count);
+    logic [515:0] beat;
+    beat = '0;
+    beat[515] = 1'b1;
+    beat[514] = 1'b1;
+    beat[513:512] = KIND_START;
+    repeat (count) input_queue.push_back(beat);
+  endfunction
+
+  // Q beats without a start mark, counted in DROPPED alone while dropping
+  function automatic void push_dropped_beats(input int count);
+    repeat (count) input_queue.push_back('0);
+  endfunction
+
+  function automatic int saturated(input int count);
+    return (count > COUNT_TOP) ? COUNT_TOP : count;
+  endfunction
+
+  function automatic string counter_name(input logic [11:0] address);
+    return (address == ADDR_DROPPED) ? "DROPPED" : "ORDER_ERRORS";
+  endfunction
+
+  function automatic int counter_model(input logic [11:0] address);
+    return (address == ADDR_DROPPED) ? expected_dropped : expected_errors;
+  endfunction
+
+  task automatic settle_counters(input string what);
+    wait_input_drained(4 * COUNT_TOP);
+    wait_cycles(COUNT_SETTLE_CYCLES);
+    expect_counters(tiles_counted, saturated(expected_errors), saturated(expected_dropped), what);
+  endtask
+
+  task automatic clear_settled_counters();
+    wait_input_drained(4 * COUNT_TOP);
+    wait_cycles(COUNT_SETTLE_CYCLES);
+    reg_write(ADDR_ORDER_ERRORS, 32'h0);
+    reg_write(ADDR_DROPPED, 32'h0);
+    expected_errors = 0;
+    expected_dropped = 0;
+  endtask
+
+  // Reads the counter under test and a reference counter in turn, one read per hclk cycle, while
+  // the stream runs. The reference stays below the top and takes the same steps, so every read of
+  // the counter under test must give min(reference + lead, 0xFFFF) for the reference read just
+  // before or just after it. Returns the unclamped sum of the update that passed the top, or -1.
+  task automatic poll_counters(input logic [11:0] target, input logic [11:0] reference, input int lead,
+                               input int reads, input string what, output int crossing_sum);
+    int value;
+    int earlier;
+    int later;
+    int previous;
+    ahb_list.delete();
+    repeat (reads) begin
+      ahb_queue(0, target);
+      ahb_queue(0, reference);
+    end
+    ahb_go();
+    crossing_sum = -1;
+    previous = -1;
+    for (int index = 0; index < reads; index++) begin
+      value = int'(ahb_list[2 * index].rdata[15:0]);
+      later = int'(ahb_list[2 * index + 1].rdata[15:0]);
+      earlier = (index == 0) ? later : int'(ahb_list[2 * index - 1].rdata[15:0]);
+      if (later >= COUNT_TOP || later < earlier || later - earlier > 255) begin
+        fail($sformatf("%s: reference %s went from 0x%04h to 0x%04h, so it cannot serve as reference", what,
+                       counter_name(reference), earlier, later));
+        return;
+      end
+      if (value != saturated(earlier + lead) && value != saturated(later + lead)) begin
+        fail($sformatf("%s: %s read 0x%04h in read %0d, expected 0x%04h or 0x%04h from %s 0x%04h or 0x%04h",
+                       what, counter_name(target), value, index, saturated(earlier + lead),
+                       saturated(later + lead), counter_name(reference), earlier, later));
+        return;
+      end
+      if (crossing_sum < 0 && previous >= 0 && previous + lead < COUNT_TOP && later + lead >= COUNT_TOP) begin
+        crossing_sum = later + lead;
+        $display("%s: %s passed the top in an update from 0x%04h by %0d, a sum of 0x%05h", what,
+                 counter_name(target), previous + lead, later - previous, crossing_sum);
+      end
+      previous = later;
+    end
+  endtask
+
+  // Learns the update cadence from back-to-back reads of the reference, then writes the counter
+  // under test so that the write's data phase falls on the next predicted update, shifted by slip.
+  // A read right behind the write gives a nonzero value only if an update came in that same cycle.
+  task automatic clear_on_update(input logic [11:0] target, input logic [11:0] reference, input int slip,
+                                 output bit met, output int earlier);
+    longint first;
+    longint start;
+    longint planned;
+    longint updates [$];
+    int     period;
+    int     write_index;
+    int     left;
+    int     step;
+    string  miss;
+
+    met = 0;
+    earlier = 0;
+    ahb_list.delete();
+    repeat (CADENCE_READS) ahb_queue(0, reference);
+    @(posedge hclk);
+    #(DRIVE_SKEW_NS);
+    first = hclk_cycle;
+    ahb_run();
+    for (int index = 1; index < CADENCE_READS; index++)
+      if (ahb_list[index].rdata !== ahb_list[index - 1].rdata)
+        updates.push_back(first + index);
+    if (updates.size() < 2) begin
+      fail($sformatf("only %0d updates of %s in %0d hclk cycles, so no cadence", updates.size(),
+                     counter_name(reference), CADENCE_READS));
+      return;
+    end
+    period = int'((updates[updates.size() - 1] - updates[0] + longint'(updates.size() - 1) / 2) /
+                  longint'(updates.size() - 1));
+    if (period < 3) begin
+      fail($sformatf("updates of %s come every %0d hclk cycles, too fast for the reference reads",
+                     counter_name(reference), period));
+      return;
+    end
+
+    @(posedge hclk);
+    #(DRIVE_SKEW_NS);
+    start = hclk_cycle;
+    planned = updates[updates.size() - 1] + longint'(slip);
+    while (planned - 1 - start < 2)
+      planned += longint'(period);
+    write_index = int'(planned - 1 - start);
+    ahb_list.delete();
+    repeat (write_index - 2) ahb_queue(0, reference);
+    ahb_queue(0, target);
+    ahb_queue(0, reference);
+    ahb_queue(1, target, 32'h0000_0000);
+    ahb_queue(0, target);
+    ahb_queue(0, reference);
+    ahb_queue(0, target);
+    ahb_run();
+
+    if (ahb_list[write_index - 2].rdata[15:0] !== 16'hFFFF) begin
+      fail($sformatf("%s read 0x%04h just before its clear, expected the top", counter_name(target),
+                     ahb_list[write_index - 2].rdata[15:0]));
+      return;
+    end
+    earlier = int'(ahb_list[write_index - 1].rdata[15:0]);
+    left = int'(ahb_list[write_index + 1].rdata[15:0]);
+    step = int'(ahb_list[write_index + 2].rdata[15:0]) - earlier;
+    met = left != 0;
+    if (met)
+      miss = "";
+    else if (step == 0)
+      miss = ", no update";
+    else if (ahb_list[write_index + 3].rdata[15:0] != 0)
+      miss = ", update late";
+    else
+      miss = ", update early";
+    $display("%s cleared at the top in hclk cycle %0d, last update seen in %0d, period %0d, slip %0d: read behind 0x%04h, %s step %0d%s",
+             counter_name(target), planned, updates[updates.size() - 1], period, slip, left, counter_name(reference),
+             step, miss);
+    if (met && left != step)
+      fail($sformatf("%s cleared in the cycle of an update of %0d read 0x%04h right behind the write, expected 0x%04h",
+                     counter_name(target), step, left, step));
+  endtask
+
+  // Drives one counter past the top with the other behind it as reference, holds it there, then
+  // clears it in the cycle of an update. A clear that misses the update restarts the leg.
+  task automatic saturate_leg(input logic [11:0] target, input logic [11:0] reference);
+    int  sum;
+    int  earlier;
+    int  lead;
+    int  failed;
+    int  slips [CLEAR_TRIES];
+    bit  met;
+    bit  fresh;
+    string name;
+    name = counter_name(target);
+    slips = '{0, 1, -1, 2};
+    fresh = 0;
+    for (int attempt = 0; attempt < CLEAR_TRIES; attempt++) begin
+      failed = failures;
+      if (!fresh)
+        settle_counters($sformatf("%s leg %0d, start", name, attempt));
+
+      // Reference far enough behind
+      if (fresh || counter_model(target) - counter_model(reference) < SATURATE_LEAD / 2 ||
+          counter_model(target) > COUNT_TOP - SATURATE_MARGIN) begin
+        clear_settled_counters();
+        if (target == ADDR_DROPPED) begin
+          push_broken_marks(1);
+          push_dropped_beats(SATURATE_LEAD);
+        end else begin
+          push_broken_marks(SATURATE_LEAD);
+          wait_input_drained(4 * SATURATE_LEAD);
+          wait_cycles(COUNT_SETTLE_CYCLES);
+          reg_write(ADDR_DROPPED, 32'h0);
+          expected_dropped = 0;
+        end
+        settle_counters($sformatf("%s leg %0d, reference set behind", name, attempt));
+      end
+      fresh = 0;
+
+      // Up to the margin, then across the top
+      push_broken_marks(COUNT_TOP - SATURATE_MARGIN - counter_model(target));
+      settle_counters($sformatf("%s leg %0d, short of the top", name, attempt));
+      lead = counter_model(target) - counter_model(reference);
+      push_broken_marks(CROSSING_BEATS);
+      poll_counters(target, reference, lead, CROSSING_READS, $sformatf("%s crossing", name), sum);
+      if (sum < 0)
+        fail($sformatf("%s did not pass the top within %0d reads", name, CROSSING_READS));
+      else if (sum > COUNT_TOP + 1)
+        crossed_wide = 1;
+
+      // A tile finishes while DROPPED is held at the top
+      if (target == ADDR_DROPPED && !saturated_tile_done) begin
+        push_tile(0, 1);
+        expect_tile(0, 1);
+        push_broken_marks(TILE_FOLLOW);
+        wait_outputs(2 * tile_budget());
+        tiles_counted++;
+        saturated_tile_done = 1;
+        wait_cycles(COUNT_SETTLE_CYCLES);
+        reg_expect(ADDR_TILES, 32'(tiles_counted), MASK_HALF, "TILES after a tile with DROPPED at the top");
+      end
+      push_broken_marks(CLEAR_BEATS);
+      poll_counters(target, reference, counter_model(target) - counter_model(reference), HOLD_READS,
+                    $sformatf("%s held", name), sum);
+      if (failures != failed)
+        return;
+
+      clear_on_update(target, reference, slips[attempt], met, earlier);
+      if (failures != failed)
+        return;
+      if (met) begin
+        if (target == ADDR_DROPPED)
+          expected_dropped = expected_errors - earlier;
+        else
+          expected_errors = expected_dropped - earlier;
+        push_broken_marks(CLEAR_BEATS);
+        poll_counters(target, reference, -earlier, HOLD_READS, $sformatf("%s after its clear", name), sum);
+        settle_counters($sformatf("after the clear of %s at the top", name));
+        return;
+      end
+      fresh = 1;
+      wait_input_drained(4 * CLEAR_BEATS);
+    end
+    fail($sformatf("no clear of %s met an update in %0d tries", name, CLEAR_TRIES));
+  endtask
+
+  task automatic test_saturate();
+    load_case(0, "typical");
+    program_config(0);
+    clear_counters("before the saturation legs");
+    tiles_counted = 0;
+    crossed_wide = 0;
+    saturated_tile_done = 0;
+    saturate_leg(ADDR_DROPPED, ADDR_ORDER_ERRORS);
+    if (failures != 0)
+      return;
+    saturate_leg(ADDR_ORDER_ERRORS, ADDR_DROPPED);
+
+    // Where both crossings landed exactly one past the top, DROPPED goes across again at another phase
+    for (int extra = 0; extra < 2 && !crossed_wide; extra++)
+      saturate_leg(ADDR_DROPPED, ADDR_ORDER_ERRORS);
+    if (!crossed_wide)
+      fail("no update passed the top by more than one");
+    settle_counters("after both saturation legs");
+  endtask
+
   task automatic expect_config_written(input string what);
     ahb_list.delete();
     ahb_queue(0, ADDR_CTRL);
@@ -1359,15 +1651,54 @@
   endtask
 
   // About twice the longest run, so that a hung design fails quickly
+  function automatic real watchdog_cycles(input string name);
+    case (name)
+      "":            return 0.0;
+      "resets_both": return 1.0e6;
+      "saturate":    return 1.0e6;
+      default:       return 1.0e5;
+    endcase
+  endfunction
+
   task automatic watchdog();
     real cycles;
-    cycles = (test_name == "resets_both") ? 1.0e6 : 1.0e5;
+    cycles = watchdog_cycles(test_name) + watchdog_cycles(then_name);
     #(cycles * period_ns);
     fail($sformatf("watchdog: no verdict after %0.0f core cycles", cycles));
     $display("BENCH FAIL");
     $finish;
   endtask
 
+  task automatic count_hclk();
+    forever begin
+      @(posedge hclk);
+      hclk_cycle++;
+    end
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
+      "workload":    test_case_run("typical", 1);
+      "virus":       test_case_run("virus", 1);
+      "zero":        test_case_run("zero", 0);
+      "norms":       test_case_run("norms", 0);
+      "extremes":    test_case_run("extremes", 0);
+      "rounding":    test_case_run("rounding", 0);
+      "core_reset":  test_core_reset();
+      "hreset":      test_hreset();
+      "resets_both": test_resets_both();
+      "order": begin
+        test_order();
+        clear_counters("before the held start marks");
+        test_held_mark();
+      end
+      "stall":       test_stall();
+      "regs":        test_regs();
+      "saturate":    test_saturate();
+      default:       fail($sformatf("unknown test '%s'", name));
+    endcase
+  endtask
+
   // MAIN
 
   initial begin
@@ -1376,6 +1707,8 @@
       period_ns = 0.8888;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("then=%s", then_name))
+      then_name = "";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     random_state = 32'h9E37_79B9 ^ 32'(seed);
@@ -1425,6 +1758,7 @@
     out_pixel = 0;
     tiles_seen = 0;
     last_beat_cycle = 0;
+    hclk_cycle = 0;
     case_tiles = '{0, 0};
 
     fork
@@ -1433,6 +1767,7 @@
       drive_input();
       monitor();
       watchdog();
+      count_hclk();
     join_none
 
     // Both resets from power-up
@@ -1445,25 +1780,21 @@
     monitor_on = 1;
     read_id();
 
-    case (test_name)
-      "workload":    test_case_run("typical", 1);
-      "virus":       test_case_run("virus", 1);
-      "zero":        test_case_run("zero", 0);
-      "norms":       test_case_run("norms", 0);
-      "extremes":    test_case_run("extremes", 0);
-      "rounding":    test_case_run("rounding", 0);
-      "core_reset":  test_core_reset();
-      "hreset":      test_hreset();
-      "resets_both": test_resets_both();
-      "order": begin
-        test_order();
-        clear_counters("before the held start marks");
-        test_held_mark();
-      end
-      "stall":       test_stall();
-      "regs":        test_regs();
-      default:       fail($sformatf("unknown test '%s'", test_name));
-    endcase
+    run_test(test_name);
+
+    // The second test starts from both resets, with the stream idle and nothing pending
+    if (then_name != "") begin
+      wait_cycles(2 * beat_spacing);
+      $display("%s: %0d core cycles, %0d beats taken, %0d tiles checked", test_name, core_cycle, beats_accepted,
+               tiles_seen);
+      test_name = then_name;
+      gap_percent = 0;
+      both_reset_pulse();
+      wait_cycles(CONFIG_SETTLE_CYCLES);
+      expect_reset_registers("registers before the second test");
+      reg_expect(ADDR_ID, ID_VALUE | 32'(lanes), 32'hFFFF_FFFF, "ID before the second test");
+      run_test(test_name);
+    end
 
     wait_cycles(2 * beat_spacing);
     $display("%s: %0d core cycles, %0d beats taken, %0d tiles checked", test_name, core_cycle, beats_accepted,
