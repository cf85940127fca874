--- a/tb/tdm_model.sv
+++ b/tb/tdm_model.sv
@@ -82,6 +82,13 @@
   int run_start_frame;
   int corrections;
 
+  // correction held to the end of the frame
+  bit correction_held;
+  bit held_repeat;
+  int holds;
+  int dropped;
+  int discarded;
+
   // ratios and counters
   int rx_shadow [PINS];
   int tx_shadow [PINS];
@@ -194,6 +201,8 @@
     rxd_q2 = '0;
     locked = 0;
     in_phase = 0;
+    correction_held = 0;
+    held_repeat = 0;
     in_phase_known = 1;
     fc = 0;
     w_prev = 0;
@@ -256,6 +265,9 @@
     run_start_period = -1;
     run_start_frame = -1;
     corrections = 0;
+    holds = 0;
+    dropped = 0;
+    discarded = 0;
     lost_words = 0;
     rx_frame = 0;
     rx_frame_start = 0;
@@ -413,31 +425,60 @@
         sure[SYNC_PHASE] = 1;
       end
     end else begin
+      int x = (fc + 1) % FRAME;
+      bit held_now = correction_held;
       fc_next = (fc == FRAME - 1) ? 0 : fc + 1;
       w = (fc == FRAME - 1);
+
+      // reading of a registered frame_sync
       if (fs_q) begin
-        int x = (fc + 1) % FRAME;
         if (x == 0) begin
           in_phase = 1;
           in_phase_known = 1;
+          if (held_now) begin
+            correction_held = 0;
+            discarded++;
+          end
         end else if (x % 2 == 1) begin
           sure[SYNC_PHASE] = 1;
-        end else if (x <= SLOTS) begin
-          repeat_now = 1;
-          fc_next = fc - 1;
-          w = 0;
         end else begin
+          sure[SYNC_SLIP] = 1;
+          in_phase = 0;
+          in_phase_known = 1;
+          if (x == FRAME - 2 && !held_now) begin
+            skip_now = 1;
+          end else if (held_now) begin
+            // a held skip acts here anyway, so only other readings count as dropped
+            if (held_repeat || x != FRAME - 2)
+              dropped++;
+          end else begin
+            correction_held = 1;
+            held_repeat = x <= SLOTS;
+            holds++;
+          end
+        end
+      end
+
+      // held correction at its fixed frame count
+      if (held_now && correction_held) begin
+        if (held_repeat && fc == FRAME - 1 && !fs_q) begin
+          repeat_now = 1;
+          correction_held = 0;
+        end else if (!held_repeat && fc == FRAME - 3) begin
           skip_now = 1;
-          fc_next = (fc + 3) % FRAME;
-          w = (fc_next == 0);
+          correction_held = 0;
         end
       end
-      if (repeat_now || skip_now) begin
-        sure[SYNC_SLIP] = 1;
-        in_phase = 0;
-        in_phase_known = 1;
-        corrections++;
+
+      if (repeat_now) begin
+        fc_next = fc - 1;
+        w = 0;
+      end else if (skip_now) begin
+        fc_next = 0;
+        w = 1;
       end
+      if (repeat_now || skip_now)
+        corrections++;
     end
 
     // entry issue
--- a/tb/tdm_tb.sv
+++ b/tb/tdm_tb.sv
@@ -190,6 +190,7 @@
   bit board_stray;
   bit board_no_strobes;
   bit board_strobe_pair;
+  int board_syncs [$];
 
   task automatic drive_board();
     bit strobe = 0;
@@ -227,6 +228,12 @@
           board_strobe_pair = 0;
         end
 
+        // extra pulses that the loop registers at a chosen frame count, never dropped
+        if (board_syncs.size() > 0 && model.locked && model.fc == board_syncs[0] - 1) begin
+          sync = 1;
+          void'(board_syncs.pop_front());
+        end
+
         // transmit strobe pause
         if (board_ph == 0 && board_tx_frames > 0) begin
           board_tx_hold = board_tx_pause;
@@ -596,6 +603,69 @@
     end
   endtask
 
+  task automatic wait_fc(int value);
+    int limit = 4 * FRAME;
+    while (!(model.locked && model.fc == value)) begin
+      @(negedge core_clk);
+      limit--;
+      if (limit == 0) begin
+        fail($sformatf("the frame counter did not reach %0d", value));
+        finish_run();
+      end
+    end
+  endtask
+
+  task automatic wait_held();
+    int limit = 4 * FRAME;
+    while (!model.correction_held) begin
+      @(negedge core_clk);
+      limit--;
+      if (limit == 0) begin
+        fail("no correction was held");
+        finish_run();
+      end
+    end
+  endtask
+
+  // pulses on top of the board's own frame_sync, registered in this frame at the given frame counts
+  task automatic place_syncs(int y1, int y2 = -1, int y3 = -1);
+    board_syncs.delete();
+    board_syncs.push_back(y1);
+    if (y2 >= 0)
+      board_syncs.push_back(y2);
+    if (y3 >= 0)
+      board_syncs.push_back(y3);
+  endtask
+
+  // readings of the alignment loop since the last mark, as the test meant them
+  int mark_holds;
+  int mark_dropped;
+  int mark_discarded;
+  int mark_corrections;
+
+  function automatic void mark_loop();
+    mark_holds = model.holds;
+    mark_dropped = model.dropped;
+    mark_discarded = model.discarded;
+    mark_corrections = model.corrections;
+  endfunction
+
+  function automatic void expect_loop(string step, int holds, int dropped, int discarded, int corrections);
+    int seen [4];
+    seen[0] = model.holds - mark_holds;
+    seen[1] = model.dropped - mark_dropped;
+    seen[2] = model.discarded - mark_discarded;
+    seen[3] = model.corrections - mark_corrections;
+    checks++;
+    if (board_syncs.size() != 0)
+      fail($sformatf("%s: %0d placed frame_sync pulses were not sent", step, board_syncs.size()));
+    if (seen[0] != holds || seen[1] != dropped || seen[2] != discarded || seen[3] != corrections)
+      fail($sformatf("%s: %0d held, %0d dropped, %0d discarded and %0d corrections, meant %0d, %0d, %0d and %0d", step,
+                     seen[0], seen[1], seen[2], seen[3], holds, dropped, discarded, corrections));
+    $display("%s: %0d held, %0d dropped, %0d discarded, %0d corrections", step, seen[0], seen[1], seen[2], seen[3]);
+    mark_loop();
+  endfunction
+
   // a point from which a register access finishes before the next boundary
   function automatic bit quiet();
     if (model.locked)
@@ -2077,6 +2147,203 @@
     expect_sticky(0, READ_CONFLICT | DISTANCE_RANGE);
   endtask
 
+
+  // Commits run from entry 2 x SLOTS - 12 round to entry SLOTS, so a held skip loses the words of
+  // the last two entries, while a skip where the frame_sync is seen would lose none.
+  task automatic hold_start();
+    default_layout();
+    build_straight(0, FRAME - 12);
+    if (!image[0][FRAME - 2][616] || !image[0][FRAME - 1][616])
+      fail("schedule for the hold cases has no commit in the last two entries");
+    for (int e = SLOTS + 1; e < FRAME - 12; e++)
+      if (image[0][e][616])
+        fail($sformatf("schedule for the hold cases has a commit in entry %0d", e));
+    bring_up(20 + rnd_below(FRAME));
+    load_page(0);
+    write_reg(PAGE_READY, 32'h1);
+    wait_lock();
+    start_run(0);
+    wait_periods(4);
+    expect_sticky(0, SYNC_PHASE | SYNC_SLIP | COMMIT_LOST);
+    mark_loop();
+  endtask
+
+  // corrections seen early and late in a frame act at its end
+  task automatic test_hold_span();
+    hold_start();
+
+    // one slot late, seen at fc 1
+    board_late = 2;
+    wait_periods(3);
+    read_reg(STATUS);
+    expect_loop("one slot late", 1, 0, 0, 1);
+    expect_sticky(SYNC_SLIP, SYNC_PHASE | COMMIT_LOST);
+    clear_sticky(SYNC_SLIP);
+
+    // late by half a frame, first seen at fc SLOTS - 1
+    board_late = SLOTS;
+    wait_periods(SLOTS / 2 + 3);
+    read_reg(STATUS);
+    expect_loop("half a frame late", SLOTS / 2, 0, 0, SLOTS / 2);
+    expect_sticky(SYNC_SLIP, SYNC_PHASE | COMMIT_LOST);
+    clear_sticky(SYNC_SLIP);
+
+    // two slots early, seen at fc 2 x SLOTS - 5, then one slot early at once
+    board_skip = 4;
+    wait_periods(4);
+    read_reg(STATUS);
+    expect_loop("two slots early", 1, 0, 0, 2);
+    expect_sticky(SYNC_SLIP | COMMIT_LOST, SYNC_PHASE);
+    clear_sticky(SYNC_SLIP | COMMIT_LOST);
+
+    // early by SLOTS / 2 - 1 slots, first seen at fc SLOTS + 1
+    board_skip = SLOTS - 2;
+    wait_periods(SLOTS / 2 + 2);
+    read_reg(STATUS);
+    expect_loop("almost half a frame early", SLOTS / 2 - 2, 0, 0, SLOTS / 2 - 1);
+    expect_sticky(SYNC_SLIP | COMMIT_LOST, SYNC_PHASE);
+    clear_sticky(SYNC_SLIP | COMMIT_LOST);
+    wait_periods(3);
+    read_reg(STATUS);
+    expect_sticky(0, SYNC_PHASE | SYNC_SLIP | COMMIT_LOST);
+  endtask
+
+  // a second correction in a frame is dropped
+  task automatic test_hold_second();
+    hold_start();
+
+    // The board's own frame_sync of this frame is dropped so that the held repeat acts. The next
+    // one is then one slot early and ends its frame at once.
+    wait_fc(0);
+    board_drop_sync = 1;
+    place_syncs(3, 9, SLOTS + 5);
+    wait_periods(3);
+    read_reg(STATUS);
+    expect_loop("repeat held, a late and an early reading dropped", 1, 2, 0, 2);
+    expect_sticky(SYNC_SLIP | COMMIT_LOST, SYNC_PHASE);
+    clear_sticky(SYNC_SLIP | COMMIT_LOST);
+    wait_periods(2);
+
+    // skip held and kept through a frame_sync off the grid, then the board one slot late
+    wait_fc(0);
+    place_syncs(SLOTS + 1, SLOTS + 8, SLOTS + 11);
+    wait_periods(3);
+    read_reg(STATUS);
+    expect_loop("skip held, an early reading dropped", 2, 1, 0, 2);
+    expect_sticky(SYNC_SLIP | SYNC_PHASE | COMMIT_LOST, 0);
+    clear_sticky(SYNC_SLIP | SYNC_PHASE | COMMIT_LOST);
+    wait_periods(2);
+
+    // two late readings after one another, the second at the last late frame count
+    wait_fc(0);
+    board_drop_sync = 1;
+    place_syncs(SLOTS - 3, SLOTS - 1);
+    wait_periods(3);
+    expect_loop("repeat held at fc SLOTS - 3, a late reading dropped", 1, 1, 0, 2);
+    expect_sticky(SYNC_SLIP | COMMIT_LOST, SYNC_PHASE);
+    clear_sticky(SYNC_SLIP | COMMIT_LOST);
+    wait_periods(2);
+    read_reg(STATUS);
+    expect_sticky(0, SYNC_PHASE | SYNC_SLIP | COMMIT_LOST);
+  endtask
+
+  // frame_sync pulses in the cycles where a held correction acts
+  task automatic test_hold_boundary();
+    hold_start();
+
+    // one slot early with nothing held
+    board_skip = 2;
+    wait_periods(3);
+    read_reg(STATUS);
+    expect_loop("one slot early", 0, 0, 0, 1);
+    expect_sticky(SYNC_SLIP | COMMIT_LOST, SYNC_PHASE);
+    clear_sticky(SYNC_SLIP | COMMIT_LOST);
+    wait_periods(2);
+
+    // one slot early with a repeat held, then the board one slot early
+    wait_fc(0);
+    board_drop_sync = 1;
+    place_syncs(5, FRAME - 3);
+    wait_periods(3);
+    read_reg(STATUS);
+    expect_loop("one slot early with a repeat held", 1, 1, 0, 2);
+    expect_sticky(SYNC_SLIP | COMMIT_LOST, SYNC_PHASE);
+    clear_sticky(SYNC_SLIP | COMMIT_LOST);
+    wait_periods(2);
+
+    // one slot early with a skip held, then the board one slot late
+    wait_fc(0);
+    place_syncs(SLOTS + 3, FRAME - 3);
+    wait_periods(3);
+    read_reg(STATUS);
+    expect_loop("one slot early with a skip held", 2, 0, 0, 2);
+    expect_sticky(SYNC_SLIP | COMMIT_LOST, SYNC_PHASE);
+    clear_sticky(SYNC_SLIP | COMMIT_LOST);
+    wait_periods(2);
+
+    // in phase with a repeat held, IN_PHASE read clear while it is held
+    wait_fc(0);
+    place_syncs(7);
+    wait_fc(9);
+    read_reg(STATUS);
+    checks++;
+    if (!model.correction_held || model.in_phase)
+      fail("the STATUS read did not fall while the repeat was held");
+    wait_periods(2);
+    read_reg(STATUS);
+    expect_loop("in phase with a repeat held", 1, 0, 1, 0);
+    expect_sticky(SYNC_SLIP, SYNC_PHASE | COMMIT_LOST);
+  endtask
+
+  // a core reset between a correction and the cycle where it would act
+  task automatic test_hold_reset();
+    hold_start();
+
+    // repeat held from fc 1
+    board_late = 2;
+    wait_held();
+    wait_fc(12);
+    checks++;
+    if (!model.correction_held || !model.held_repeat)
+      fail("no repeat was held when the core reset came");
+    core_reset_pulse(5);
+    wait_fab(6);
+    read_reg(STATUS);
+
+    // The board's second frame_sync after the reset is dropped, so that a repeat left over
+    // would act and move the frame.
+    wait_lock();
+    board_drop_sync = 1;
+    wait_periods(4);
+    read_reg(STATUS);
+    expect_loop("repeat lost in the core reset", 1, 0, 0, 0);
+    expect_sticky(0, SYNC_PHASE | SYNC_SLIP | COMMIT_LOST);
+
+    // traffic again
+    load_page(0);
+    write_reg(PAGE_READY, 32'h1);
+    start_run(0);
+    wait_periods(4);
+    expect_sticky(0, SYNC_PHASE | SYNC_SLIP | COMMIT_LOST);
+
+    // skip held from fc SLOTS + 1
+    wait_fc(0);
+    place_syncs(SLOTS + 1);
+    wait_fc(SLOTS + 4);
+    checks++;
+    if (!model.correction_held || model.held_repeat)
+      fail("no skip was held when the core reset came");
+    core_reset_pulse(5);
+    wait_fab(6);
+    read_reg(STATUS);
+    wait_lock();
+    board_drop_sync = 1;
+    wait_periods(4);
+    read_reg(STATUS);
+    expect_loop("skip lost in the core reset", 1, 0, 0, 0);
+    expect_sticky(0, SYNC_PHASE | SYNC_SLIP | COMMIT_LOST);
+  endtask
+
   // board and bench state at the start of a test
   function automatic void clear_board();
     board_on = 0;
@@ -2091,6 +2358,7 @@
     board_tx_pause = 0;
     board_tx_frames = 0;
     board_tx_hold = 0;
+    board_syncs.delete();
     board_stray = 0;
     board_no_strobes = 0;
     board_strobe_pair = 0;
@@ -2174,6 +2442,10 @@
         "ratio_stop": test_ratio_stop();
         "stopped_stray": test_stopped_stray();
         "grid_edges": test_grid_edges();
+        "hold_span": test_hold_span();
+        "hold_second": test_hold_second();
+        "hold_boundary": test_hold_boundary();
+        "hold_reset": test_hold_reset();
         default: fail($sformatf("unknown test %s", tests[i]));
       endcase
       wait_cycles(4 * FRAME);
