--- a/tb/tdm_model.sv
+++ b/tb/tdm_model.sv
@@ -119,6 +119,7 @@
   bit [SLOTS-1:0] txb_out [2][PINS];
   bit [SLOTS-1:0] txb_valid [2][PINS];
   bit [SLOTS-1:0] txb_known [2][PINS];
+  bit [SLOTS-1:0] txb_valid_known [2][PINS];
   int             txb_src [2][PINS][SLOTS];
 
   // transmit output registers
@@ -126,6 +127,9 @@
   bit [95:0] tx_load;
   bit [95:0] tx_load_valid;
   int        tx_load_period;
+  int        kept_loads;
+  int        kept_ones;
+  int        zero_loads;
 
   // entries in flight, by issue cycle
   bit         pipe_issued [16];
@@ -239,6 +243,7 @@
       for (int h = 0; h < 2; h++) begin
         hold_known[h][p] = '0;
         txb_known[h][p] = '0;
+        txb_valid_known[h][p] = '0;
       end
     end
     for (int k = 0; k < BANKS; k++)
@@ -265,6 +270,9 @@
     run_start_period = -1;
     run_start_frame = -1;
     corrections = 0;
+    kept_loads = 0;
+    kept_ones = 0;
+    zero_loads = 0;
     holds = 0;
     dropped = 0;
     discarded = 0;
@@ -600,7 +608,8 @@
       end
     end
 
-    // transmit output registers read the buffer before this cycle's writes
+    // transmit output registers read the buffer before this cycle's writes, and keep their bit
+    // where the slot's valid bit is clear
     if (txs_q) begin
       bit h = !tag;
       tx_load = '1;
@@ -611,11 +620,19 @@
           tx_out[p] = 0;
           tx_out_known[p] = 1;
           tx_out_src[p] = -1;
-        end else begin
+          zero_loads++;
+        end else if (!txb_valid_known[h][p][s]) begin
+          tx_out_known[p] = 0;
+          tx_out_src[p] = -1;
+        end else if (txb_valid[h][p][s]) begin
           tx_out[p] = txb_out[h][p][s];
           tx_out_known[p] = txb_known[h][p][s];
-          tx_load_valid[p] = txb_valid[h][p][s];
+          tx_load_valid[p] = 1;
           tx_out_src[p] = txb_src[h][p][s];
+        end else begin
+          kept_loads++;
+          if (tx_out_known[p] && tx_out[p])
+            kept_ones++;
         end
       end
     end
@@ -630,6 +647,7 @@
         txb_valid[h][p][s] = v;
         txb_out[h][p][s] = v & txw_bit[now][l];
         txb_known[h][p][s] = !v || txw_known[now][l];
+        txb_valid_known[h][p][s] = 1;
         txb_src[h][p][s] = v ? txw_src[now][l] : -1;
       end
       txw_pending[now] = 0;
@@ -690,8 +708,6 @@
       int q = period_id % RING;
       period_len[q] = int'(cycle) - period_start;
       period_start = int'(cycle);
-      if (tx_en && !running)
-        tx_out_known = '0;
       tx_en = running;
       running = ctrl_run;
       active_page = ctrl_page;
--- a/tb/tdm_tb.sv
+++ b/tb/tdm_tb.sv
@@ -191,6 +191,8 @@
   bit board_no_strobes;
   bit board_strobe_pair;
   int board_syncs [$];
+  int board_mute_from;
+  int board_mute_to;
 
   task automatic drive_board();
     bit strobe = 0;
@@ -244,6 +246,13 @@
           board_tx_hold--;
         end
 
+        // no tx_strobe for the loop's periods board_mute_from to board_mute_to - 1
+        if (board_mute_from >= 0) begin
+          int period = model.period_id + ((model.locked && model.fc == FRAME - 1) ? 1 : 0);
+          if (period >= board_mute_from && period < board_mute_to)
+            tx_pass = 0;
+        end
+
         board_ph = (board_ph + 1) % FRAME;
         if (board_ph == 2 && board_skip > 0) begin
           board_ph += board_skip;
@@ -666,6 +675,26 @@
     mark_loop();
   endfunction
 
+  // changes of the expected bit of chosen pins
+  bit [95:0] watch_pins;
+  bit [95:0] watch_last;
+  int        watch_changes [PINS];
+
+  always @(negedge core_clk) begin
+    for (int p = 0; p < PINS; p++) begin
+      if (watch_pins[p] && model.tx_out_known[p] && model.tx_out[p] != watch_last[p]) begin
+        watch_changes[p]++;
+        watch_last[p] = model.tx_out[p];
+      end
+    end
+  end
+
+  function automatic void watch(int pin);
+    watch_pins[pin] = 1;
+    watch_last[pin] = model.tx_out[pin];
+    watch_changes[pin] = 0;
+  endfunction
+
   // a point from which a register access finishes before the next boundary
   function automatic bit quiet();
     if (model.locked)
@@ -1761,16 +1790,26 @@
     end
     expect_sticky(0, READ_CONFLICT | DISTANCE_RANGE | COMMIT_LOST);
 
-    // ratios 1 to 3 and a frame_sync three slots late step every transmit counter back from 0, and
-    // all-ones data makes a wrong slot send 0
+    // ratios 1 to 3 and a frame_sync three slots late step every transmit counter back, in three
+    // frames. An invalid slot holds the pin here, so slot ratio - 1 sends 0 from a bank code past
+    // the last bank while every other slot sends 1. One tx_strobe dropped in the first frame leaves
+    // slot 0 on the pins, and none in the second leaves each counter at 0 when it steps back.
     board_ones = 1;
     stop_run();
-    for (int p = 0; p < pins; p++)
+    for (int p = 0; p < pins; p++) begin
       write_reg(16'(TX_RATIO + 4 * p), 1 + p % 3);
+      if (p % 3 != 0)
+        image[0][2 * (p % 3) + p % 2][11 * (p / 2) + 6 +: 4] = 4'(BANKS + p % 4);
+    end
+    load_page(0, 0);
     start_run(0);
     wait_periods(5);
     corrections = model.corrections;
     board_late = 6;
+    wait_held();
+    board_tx_hold = 2;
+    board_mute_from = model.period_id + 1;
+    board_mute_to = model.period_id + 2;
     wait_periods(5);
     if (model.corrections != corrections + 3)
       fail("a frame_sync three slots late did not give three corrections");
@@ -2344,6 +2383,208 @@
     expect_sticky(0, SYNC_PHASE | SYNC_SLIP | COMMIT_LOST);
   endtask
 
+  // valid bit of transmit slot s of pin p in page 0
+  function automatic void set_slot_valid(int p, int s, bit valid);
+    image[0][2 * s + p % 2][11 * (p / 2) + 10] = valid;
+  endfunction
+
+  // Starts the run and lets tx_strobe through again from the first period that sends, so that
+  // no strobe loads the zeros of the periods before it.
+  task automatic start_muted(int page);
+    int limit = 4 * FRAME;
+    wait_quiet();
+    write_reg(CTRL, {26'b0, 2'(page), 3'b0, 1'b1});
+    board_mute_to = model.period_id + 2;
+    while (!(model.running && model.active_page == page) && limit > 0) begin
+      @(negedge core_clk);
+      limit--;
+    end
+    if (limit == 0)
+      fail("the sequencer did not start");
+  endtask
+
+  task automatic expect_kept(string step, int kept_start, int least);
+    checks++;
+    if (model.kept_ones - kept_start < least)
+      fail($sformatf("%s: %0d ones kept in invalid slots, the test meant at least %0d", step,
+                     model.kept_ones - kept_start, least));
+    $display("%s: %0d ones kept in invalid slots", step, model.kept_ones - kept_start);
+  endtask
+
+  // ratio-2 pins whose slot 0 is invalid send slot 1 of each frame throughout
+  task automatic test_keep_ratio2();
+    int pair [8] = '{6, 7, 30, 31, 64, 65, 94, 95};
+    int kept_start;
+    default_layout();
+    build_straight(0, 0);
+    foreach (pair[i])
+      set_slot_valid(pair[i], 0, 0);
+
+    // slot 1 from bank code 12 and up, valid, sends 0
+    for (int p = 40; p < 42; p++)
+      image[0][2 + p % 2][11 * (p / 2) + 6 +: 4] = 4'(BANKS + p % 4);
+
+    // invalid slots in a row, and across the end of the frame
+    for (int s = 3; s < 6; s++)
+      set_slot_valid(12, s, 0);
+    set_slot_valid(13, SLOTS - 1, 0);
+    set_slot_valid(13, 0, 0);
+
+    bring_up(20 + rnd_below(FRAME));
+    foreach (pair[i])
+      write_reg(16'(TX_RATIO + 4 * pair[i]), 2);
+    write_reg(TX_RATIO + 4 * 40, 2);
+    write_reg(TX_RATIO + 4 * 41, 2);
+    read_reg(TX_RATIO + 4 * 95);
+    load_page(0);
+    write_reg(PAGE_READY, 32'h1);
+    wait_lock();
+    start_run(0);
+    wait_periods(2);
+    kept_start = model.kept_ones;
+    foreach (pair[i])
+      watch(pair[i]);
+    wait_periods(12);
+    expect_kept("ratio 2", kept_start, 100);
+    foreach (pair[i]) begin
+      checks++;
+      if (watch_changes[pair[i]] < 3)
+        fail($sformatf("slot 1 of pin %0d changed in only %0d frames", pair[i], watch_changes[pair[i]]));
+    end
+    watch_pins = '0;
+    expect_sticky(0, READ_CONFLICT | DISTANCE_RANGE | COMMIT_LOST | SYNC_PHASE | SYNC_SLIP);
+  endtask
+
+  // invalid slots keep 0 after a core reset until the pin's first valid slot, and a stopped
+  // period loads 0 into them
+  task automatic test_keep_reset();
+    int kept_start;
+    int zero_start;
+    int loads_start;
+    default_layout();
+    build_straight(0, 0);
+    set_slot_valid(8, 0, 0);
+    for (int s = 0; s < 4; s++)
+      set_slot_valid(9, s, 0);
+    for (int s = 0; s < slots; s++)
+      set_slot_valid(10, s, 0);
+    for (int s = 10; s < 13; s++)
+      set_slot_valid(11, s, 0);
+    set_slot_valid(50, 0, 0);
+    set_slot_valid(51, 0, 0);
+    board_ones = 1;
+    bring_up(20 + rnd_below(FRAME));
+    write_reg(TX_RATIO + 4 * 50, 3);
+    write_reg(TX_RATIO + 4 * 51, 3);
+    load_page(0);
+    write_reg(PAGE_READY, 32'h1);
+    wait_lock();
+    start_run(0);
+    wait_periods(4);
+    kept_start = model.kept_ones;
+    wait_periods(2);
+    expect_kept("before the reset", kept_start, 20);
+    checks++;
+    if (!model.tx_out_known[9] || !model.tx_out[9])
+      fail("pin 9 did not show 1 before the core reset");
+
+    // core reset in mid-traffic, no tx_strobe until the first period that sends
+    board_mute_from = model.period_id;
+    board_mute_to = model.period_id + 1000;
+    zero_start = model.zero_loads;
+    loads_start = model.kept_loads;
+    core_reset_pulse(5);
+    wait_fab(6);
+    read_reg(STATUS);
+    wait_lock();
+    write_reg(TX_RATIO + 4 * 50, 3);
+    write_reg(TX_RATIO + 4 * 51, 3);
+    load_page(0);
+    write_reg(PAGE_READY, 32'h1);
+    start_muted(0);
+    wait_periods(2);
+    checks++;
+    if (model.zero_loads != zero_start)
+      fail("a tx_strobe came between the core reset and the first period that sends");
+    if (model.kept_loads == loads_start || model.tx_out[10] || !model.tx_out_known[10])
+      fail("pin 10, whose slots are all invalid, did not keep a known 0 after the reset");
+    kept_start = model.kept_ones;
+    wait_periods(3);
+    expect_kept("after the reset", kept_start, 20);
+
+    // stop and start with tx_strobe running, so that the stopped periods load 0
+    board_mute_from = -1;
+    zero_start = model.zero_loads;
+    stop_run();
+    start_run(0);
+    wait_periods(4);
+    checks++;
+    if (model.zero_loads == zero_start)
+      fail("no tx_strobe loaded 0 while the run was stopped");
+    expect_sticky(0, READ_CONFLICT | DISTANCE_RANGE | COMMIT_LOST | SYNC_PHASE | SYNC_SLIP);
+  endtask
+
+  // new ratios at a boundary, with the pins' bits kept from the last frame of the old ratios
+  task automatic test_keep_ratio_change();
+    int old_ratio [12] = '{5, 5, SLOTS, SLOTS, 3, 3, 2, 2, 7, 7, 4, 1};
+    int new_ratio [12] = '{2, 2, 3, 3, SLOTS, SLOTS, 5, 5, 1, 1, 1, 4};
+    bit [95:0] shown;
+    int kept_start;
+    int zero_start;
+    int ones;
+    default_layout();
+    build_straight(0, 0);
+    for (int i = 0; i < 12; i++)
+      set_slot_valid(20 + i, 0, 0);
+    set_slot_valid(30, 1, 0);
+    set_slot_valid(31, 3, 0);
+    bring_up(20 + rnd_below(FRAME));
+    for (int i = 0; i < 12; i++)
+      write_reg(16'(TX_RATIO + 4 * (20 + i)), old_ratio[i]);
+    load_page(0);
+    write_reg(PAGE_READY, 32'h1);
+    wait_lock();
+    start_run(0);
+    wait_periods(5);
+
+    // stop, with no tx_strobe from the first period that sends nothing
+    wait_quiet();
+    write_reg(CTRL, 32'h0);
+    while (model.running)
+      @(negedge core_clk);
+    board_mute_from = model.period_id + 1;
+    board_mute_to = model.period_id + 1000;
+    zero_start = model.zero_loads;
+    for (int i = 0; i < 12; i++)
+      write_reg(16'(TX_RATIO + 4 * (20 + i)), new_ratio[i]);
+    for (int i = 0; i < 12; i++)
+      read_reg(16'(TX_RATIO + 4 * (20 + i)));
+    shown = model.tx_out;
+    ones = 0;
+    for (int i = 0; i < 12; i++)
+      ones += shown[20 + i];
+    checks++;
+    if (ones == 0 || ones == 12 || (model.tx_out_known[31:20] != 12'hFFF))
+      fail($sformatf("the pins showed %b before the ratio change, a known mix of ones and zeros was meant",
+                     shown[31:20]));
+
+    // the first frame sent keeps those bits in slot 0
+    kept_start = model.kept_ones;
+    start_muted(0);
+    wait_periods(1);
+    while (model.tx_load == 0)
+      @(negedge core_clk);
+    @(negedge core_clk);
+    checks++;
+    if (model.zero_loads != zero_start)
+      fail("a tx_strobe came while the run was stopped");
+    if (model.tx_out[31:20] != shown[31:20] || model.tx_out_known[31:20] != 12'hFFF)
+      fail("the first slot sent after the ratio change did not keep the bits of the old ratio");
+    wait_periods(5);
+    expect_kept("after the ratio change", kept_start, 10);
+    expect_sticky(0, READ_CONFLICT | DISTANCE_RANGE | COMMIT_LOST | SYNC_PHASE | SYNC_SLIP);
+  endtask
+
   // board and bench state at the start of a test
   function automatic void clear_board();
     board_on = 0;
@@ -2362,6 +2603,9 @@
     board_stray = 0;
     board_no_strobes = 0;
     board_strobe_pair = 0;
+    board_mute_from = -1;
+    board_mute_to = -1;
+    watch_pins = '0;
     for (int p = 0; p < PAGES; p++)
       image_loaded[p] = 0;
   endfunction
@@ -2446,6 +2690,9 @@
         "hold_second": test_hold_second();
         "hold_boundary": test_hold_boundary();
         "hold_reset": test_hold_reset();
+      "keep_ratio2": test_keep_ratio2();
+      "keep_reset": test_keep_reset();
+      "keep_ratio_change": test_keep_ratio_change();
         default: fail($sformatf("unknown test %s", tests[i]));
       endcase
       wait_cycles(4 * FRAME);
