--- a/tb/bhs_tb.sv
+++ b/tb/bhs_tb.sv
@@ -950,6 +950,426 @@
   // ------------------------------------------------------------------
   // runs
 
+  // head aging cases of test=registers
+
+  localparam logic [11:0] AGE_THRESHOLD = 12'h606;
+  localparam logic [11:0] AGE_BOOST = 12'h607;
+  localparam logic [11:0] BOOSTED_PICKS = 12'h608;
+  localparam int FP_AGED = 4;
+  localparam int FP_YOUNG = 10;
+  localparam int FP_PROBE = 16;
+  localparam int FP_LOW = 0;
+  localparam int FP_SIDE = 6;
+  localparam int FP_STEADY = 11;
+  localparam int AGE_LIMIT = 100;
+  // group GROUP_ONE_AGED + h holds FP_AGED in hopper h alone, GROUP_ONE_PROBE + h FP_PROBE
+  localparam int GROUP_ONE_AGED = 32;
+  localparam int GROUP_ONE_PROBE = 40;
+  // FP_AGED with FP_YOUNG, whose lanes put FP_AGED's node into bank 0, and with FP_LOW, into bank 1
+  localparam int GROUP_PAIR = 48;
+  localparam int GROUP_LOW_PAIR = 49;
+  // every footprint in every hopper
+  localparam int GROUP_EVERY = 56;
+  localparam int SWEEP_LIMIT = 200;
+  localparam int SWEEP_BOOST = 32;
+  localparam int SWEEP_STAMP = 128;
+  localparam int SWEEP_FIRST = 518;
+  localparam int HIGH_BOOST = 512;
+
+  // Only the groups of the aging cases, one-entry superframes, threshold 100 in every hopper
+  task automatic aging_bring_up(input int slot_length, input int boost, input bit staggered);
+    reset_both();
+    reg_write_word(SLOT_CYCLES, 32'(slot_length));
+    reg_write_word(SUPERFRAME_SLOTS, 32'd1);
+    for (int h = 0; h < HOPPERS; h++) begin
+      reg_write_word(hopper_addr(h, 12'(FP_AGED)), bit_of(FP_AGED));
+      reg_write_word(hopper_addr(h, 12'(FP_YOUNG)), bit_of(FP_YOUNG));
+      reg_write_word(hopper_addr(h, 12'(FP_SIDE)), bit_of(FP_SIDE));
+      reg_write_word(hopper_addr(h, 12'(FP_STEADY)), bit_of(FP_STEADY));
+      reg_write_word(hopper_addr(h, 12'(GROUP_PAIR)), bit_of(FP_AGED) | bit_of(FP_YOUNG));
+      reg_write_word(hopper_addr(h, 12'(GROUP_LOW_PAIR)), bit_of(FP_LOW) | bit_of(FP_AGED));
+      reg_write_word(plan_addr(h, 1, 0, 0), ALL_FOOTPRINTS);
+      reg_write_word(plan_addr(h, 1, 0, 1), 32'd0);
+      reg_write_word(hopper_addr(h, AGE_THRESHOLD), 32'(AGE_LIMIT));
+      reg_write_word(hopper_addr(h, AGE_BOOST), 32'(boost));
+      reg_read_only(hopper_addr(h, AGE_THRESHOLD));
+      for (int k = 0; k < HOPPERS; k++)
+        if (staggered) begin
+          reg_write_word(hopper_addr(h, 12'(GROUP_ONE_AGED + k)), (h == k) ? bit_of(FP_AGED) : '0);
+          reg_write_word(hopper_addr(h, 12'(GROUP_ONE_PROBE + k)), (h == k) ? bit_of(FP_PROBE) : '0);
+        end
+    end
+    arm_swap();
+    reg_write_word(SLOT_CTRL, 32'd1);
+    pulse_sync();
+  endtask
+
+  // after the given number of slot starts since the core reset
+  task automatic wait_starts(input int count, input int after);
+    @(negedge clk);
+    while (model.starts_total < count)
+      @(negedge clk);
+    cycles(after);
+  endtask
+
+  task automatic expect_pick(input int f, input string why);
+    for (int h = 0; h < HOPPERS; h++)
+      if (bf_idle[h] !== 1'b0 || bf_footprint[5*h +: 5] !== 5'(f))
+        bench_error($sformatf("hopper %0d picked footprint %0d after slot start %0d, expected %0d %s", h,
+                              bf_footprint[5*h +: 5], model.starts_total, f, why));
+  endtask
+
+  // One pointer into each hopper, accepted in consecutive cycles around the
+  // slot start given by its count, so that hopper 2's push falls into the cycle
+  // of the hopper's strobe (an idle hopper pushes 9 cycles after acceptance).
+  // Such a push still carries the old slot count, so the pointer has one slot
+  // more of age in every hopper whose push came no later.
+  task automatic stagger(input int group, input int count, output bit early [HOPPERS]);
+    longint accepted;
+    logic [63:0] desc;
+    longint start;
+    wait_starts(count - 1, 0);
+    start = model.next_start;
+    while (model.cycle < start - 11)
+      @(negedge clk);
+    for (int h = 0; h < HOPPERS; h++) begin
+      offer_group(group + h, accepted, desc);
+      early[h] = accepted + 9 <= start + 1;
+    end
+    if (early[2] == early[3] || early[1] != early[2])
+      bench_error($sformatf("pushes around slot start %0d do not straddle its strobe", count));
+  endtask
+
+  task automatic expect_split(input bit early [HOPPERS], input int f_early, input int f_late, input string why);
+    for (int h = 0; h < HOPPERS; h++) begin
+      int f = early[h] ? f_early : f_late;
+      if (bf_idle[h] !== 1'b0 || bf_footprint[5*h +: 5] !== 5'(f))
+        bench_error($sformatf("hopper %0d picked footprint %0d after slot start %0d, expected %0d %s", h,
+                              bf_footprint[5*h +: 5], model.starts_total, f, why));
+    end
+  endtask
+
+  task automatic read_boosted(output int picks [HOPPERS]);
+    logic [31:0] value;
+    for (int h = 0; h < HOPPERS; h++) begin
+      reg_read_word(hopper_addr(h, BOOSTED_PICKS), value);
+      picks[h] = int'(value);
+    end
+  endtask
+
+  // credit kicks for each hopper, and exactly as many copies from each
+  task automatic pop_some(input int f, input int count);
+    int sent [HOPPERS];
+    for (int h = 0; h < HOPPERS; h++)
+      sent[h] = model.hopper_copies[h];
+    repeat (count)
+      kick_hoppers(1'b1);
+    cycles(8 + count);
+    for (int h = 0; h < HOPPERS; h++)
+      if (model.hopper_copies[h] != sent[h] + count || copy_last_footprint[h] != f)
+        bench_error($sformatf("hopper %0d sent %0d copies on %0d credits, last of footprint %0d, expected footprint %0d",
+                              h, model.hopper_copies[h] - sent[h], count, copy_last_footprint[h], f));
+  endtask
+
+  // One credit kick for every hopper at this falling edge, and one copy of
+  // footprint f from each. All copies must leave in the same cycle, and delay
+  // is the cycles from the kick to that cycle, as kick_delay counts them.
+  task automatic pop_timed(input int f, output int delay);
+    int sent [HOPPERS];
+    int seen [HOPPERS];
+    int waited;
+    bit pending;
+    longint kicked = model.cycle;
+    for (int h = 0; h < HOPPERS; h++) begin
+      sent[h] = model.hopper_copies[h];
+      seen[h] = -1;
+    end
+    kick_hoppers(1'b1);
+
+    pending = 1'b1;
+    waited = 0;
+    while (pending && waited < 16) begin
+      @(negedge clk);
+      waited++;
+      pending = 1'b0;
+      for (int h = 0; h < HOPPERS; h++) begin
+        if (seen[h] < 0 && model.hopper_copies[h] != sent[h])
+          seen[h] = int'(model.cycle - 1 - kicked);
+        if (seen[h] < 0)
+          pending = 1'b1;
+      end
+    end
+
+    cycles(2);
+    delay = seen[0];
+    for (int h = 0; h < HOPPERS; h++)
+      if (model.hopper_copies[h] != sent[h] + 1 || copy_last_footprint[h] != f || seen[h] != delay)
+        bench_error($sformatf("hopper %0d sent %0d copies on one credit after %0d cycles (hopper 0: %0d), %s",
+                              h, model.hopper_copies[h] - sent[h], seen[h], delay,
+                              $sformatf("last of footprint %0d, expected %0d", copy_last_footprint[h], f)));
+  endtask
+
+  // Footprint FP_AGED holds two pointers for 300 slots with no credits, so it is
+  // boosted from 101 slots on and keeps the boost past 256, although
+  // BOOSTED_PICKS must not count its picks before AGE_BOOST turns from 0 to 1 at
+  // slot 110, nor those that FP_SIDE, in its group of four, wins against it by
+  // five pointers. AGE_BOOST is 100 from slot 150. FP_YOUNG's five pointers,
+  // pushed at slot 232, outweigh it unboosted. A third pointer, paired with
+  // FP_YOUNG so that it takes bank 0, is pushed 2 slots before both heads are
+  // copied, and the age must then be 2: the next pick goes to FP_YOUNG, and with
+  // the threshold at 50 and FP_YOUNG refilled, the pick turns to FP_AGED exactly
+  // 49 slots later. BOOSTED_PICKS must then stay put under steady traffic on
+  // three footprints, none of which waits long enough for a boost, so a boost
+  // that reaches a young head shows in the pick check or the count. The
+  // second case runs at the largest boost, which takes weights past 1,023.
+  // FP_PROBE's pointers, pushed around the strobe of slot 20, must win one slot
+  // earlier in the hoppers that pushed by the strobe. Once copied, FP_PROBE
+  // takes two new pointers, whose picks BOOSTED_PICKS must not count. Then five
+  // pointers go onto FP_AGED across two wraps of the slot count, one of them
+  // pushed around the strobe of the wrap. The heads after the first three copies
+  // have waited more than 256 slots while their stamps differ from the count by
+  // small amounts, and must keep the boost. The last, in bank 1, has waited 64
+  // slots across the last wrap, although one count is still non-zero, and must
+  // lose it. The third case sweeps all footprints at once: GROUP_EVERY puts
+  // two pointers on each at slot 128 and a third after the second wrap, at an
+  // AGE_BOOST of 32 and a threshold of 200. The first pass copies one pointer
+  // of each footprint in index order just after the wrap. Each new head has
+  // waited past two wraps while its stamp still lies ahead of the slot count,
+  // so only the counts keep its boost, and each footprint must win at depth 3
+  // in turn. A head aged by its wrapped stamp difference would read 137 to 173
+  // slots up to the second pass, below the threshold. In the second pass each
+  // footprint must win once more, and its new head is young and unboosted. The
+  // last copy leaves in the cycle of the next slot start, the latest copy whose
+  // pop reaches that pick, and the pick must turn to footprint 0. BOOSTED_PICKS
+  // must count both passes in every hopper. The last case boosts by 512 from a
+  // threshold of 0, so that every weight has bit 9 set, puts one pointer on
+  // each footprint, and each must win in turn as those below it empty.
+  task automatic aging_cases();
+    longint accepted;
+    logic [63:0] desc;
+    int boosted_before [HOPPERS];
+    int boosted_after [HOPPERS];
+    int boost_lag;
+    bit early [HOPPERS];
+    int pop_delay;
+    int last_delay;
+    longint target;
+    int first_pick;
+    watchdog_limit += 90000;
+    for (int h = 0; h < HOPPERS; h++)
+      credit_on[h] = 1'b0;
+
+    aging_bring_up(32, 0, 1'b0);
+    wait_starts(2, 4);
+    offer_group(FP_AGED, accepted, desc);
+    offer_group(FP_AGED, accepted, desc);
+    wait_starts(110, 4);
+    for (int h = 0; h < HOPPERS; h++)
+      reg_write_word(hopper_addr(h, AGE_BOOST), 32'd1);
+    wait_starts(125, 4);
+    for (int i = 0; i < 5; i++)
+      offer_group(FP_SIDE, accepted, desc);
+    wait_starts(128, 6);
+    expect_pick(FP_SIDE, "over FP_AGED boosted by 1");
+    pop_some(FP_SIDE, 5);
+    wait_starts(150, 4);
+    for (int h = 0; h < HOPPERS; h++)
+      reg_write_word(hopper_addr(h, AGE_BOOST), 32'd100);
+    wait_starts(232, 4);
+    for (int i = 0; i < 5; i++)
+      offer_group(FP_YOUNG, accepted, desc);
+    wait_starts(242, 8);
+    expect_pick(FP_AGED, "by its boost");
+    wait_starts(282, 8);
+    expect_pick(FP_AGED, "by its boost beyond 256 slots");
+    read_boosted(boosted_before);
+    for (int h = 0; h < HOPPERS; h++)
+      if (boosted_before[h] < 150)
+        bench_error($sformatf("hopper %0d BOOSTED_PICKS %0d after about 165 boosted picks", h, boosted_before[h]));
+    wait_starts(300, 4);
+    offer_group(GROUP_PAIR, accepted, desc);
+    wait_starts(302, 6);
+    pop_some(FP_AGED, 2);
+    wait_starts(303, 8);
+    expect_pick(FP_YOUNG, "with the new head 2 slots old");
+    read_boosted(boosted_before);
+    $display("aging: hopper 0 BOOSTED_PICKS %0d once the overdue head has left", boosted_before[0]);
+
+    // age probe: FP_YOUNG emptied and refilled, threshold 50
+    wait_starts(318, 6);
+    repeat (6)
+      kick_hoppers(1'b1);
+    for (int h = 0; h < HOPPERS; h++)
+      reg_write_word(hopper_addr(h, AGE_THRESHOLD), 32'd50);
+    wait_starts(340, 4);
+    for (int i = 0; i < 5; i++)
+      offer_group(FP_YOUNG, accepted, desc);
+    wait_starts(351, 8);
+    expect_pick(FP_YOUNG, "with the head of FP_AGED 50 slots old");
+    wait_starts(352, 8);
+    expect_pick(FP_AGED, "with its head 51 slots old");
+
+    // Slot start 352 is the first at which the head's age (51) is past the
+    // threshold. The figure is the number of later slot starts that every hopper
+    // needed before it picked FP_AGED, so 0 means the boost came at the first.
+    boost_lag = 0;
+    for (int h = 0; h < HOPPERS; h++)
+      if (bf_idle[h] !== 1'b0 || bf_footprint[5*h +: 5] !== 5'(FP_AGED))
+        boost_lag = 1;
+    if (boost_lag != 0) begin
+      wait_starts(353, 8);
+      for (int h = 0; h < HOPPERS; h++)
+        if (bf_idle[h] !== 1'b0 || bf_footprint[5*h +: 5] !== 5'(FP_AGED))
+          boost_lag = 2;
+    end
+    $display("FIGURE boost_lag_slots %0d", boost_lag);
+
+    for (int h = 0; h < HOPPERS; h++)
+      reg_write_word(hopper_addr(h, AGE_THRESHOLD), 32'(AGE_LIMIT));
+    read_boosted(boosted_before);
+    for (int h = 0; h < HOPPERS; h++)
+      credit_on[h] = 1'b1;
+    grant_credits(32);
+    for (int i = 0; i < 20; i++) begin
+      wait_slot_start(4);
+      offer_group(FP_AGED, accepted, desc);
+      offer_group(FP_YOUNG, accepted, desc);
+      offer_group(FP_STEADY, accepted, desc);
+    end
+    wait_slot_start(8);
+    read_boosted(boosted_after);
+    for (int h = 0; h < HOPPERS; h++)
+      if (boosted_after[h] != boosted_before[h])
+        bench_error($sformatf("hopper %0d BOOSTED_PICKS went from %0d to %0d under steady traffic", h,
+                              boosted_before[h], boosted_after[h]));
+    drain(8000);
+
+    for (int h = 0; h < HOPPERS; h++)
+      credit_on[h] = 1'b0;
+    aging_bring_up(16, 1023, 1'b1);
+    stagger(GROUP_ONE_PROBE, 20, early);
+    wait_starts(100, 4);
+    offer_group(FP_AGED, accepted, desc);
+    wait_starts(120, 6);
+    expect_pick(FP_AGED, "on a tie, FP_PROBE 100 slots old");
+    wait_starts(121, 6);
+    expect_split(early, FP_PROBE, FP_AGED, "with FP_PROBE 101 slots old where pushed by the strobe");
+    wait_starts(122, 6);
+    expect_pick(FP_PROBE, "by its boost");
+    pop_some(FP_PROBE, 1);
+    wait_starts(124, 4);
+    for (int h = 0; h < HOPPERS; h++)
+      repeat (2)
+        offer_group(GROUP_ONE_PROBE + h, accepted, desc);
+    wait_starts(126, 6);
+    expect_pick(FP_PROBE, "by its two new pointers");
+    pop_some(FP_PROBE, 2);
+    wait_starts(250, 4);
+    offer_group(FP_AGED, accepted, desc);
+    stagger(GROUP_ONE_AGED, 256, early);
+    wait_starts(262, 4);
+    offer_group(FP_AGED, accepted, desc);
+    wait_starts(470, 4);
+    offer_group(GROUP_LOW_PAIR, accepted, desc);
+    wait_starts(500, 4);
+    for (int i = 0; i < 5; i++)
+      offer_group(FP_YOUNG, accepted, desc);
+    wait_starts(520, 6);
+    expect_pick(FP_AGED, "by its boost");
+    wait_starts(530, 6);
+    pop_some(FP_AGED, 1);
+    wait_starts(531, 6);
+    expect_pick(FP_AGED, "by its boost, the new head pushed two wraps ago");
+    pop_some(FP_AGED, 1);
+    wait_starts(532, 6);
+    expect_pick(FP_AGED, "by its boost, the new head pushed at the wrap");
+    pop_some(FP_AGED, 1);
+    wait_starts(533, 6);
+    expect_pick(FP_AGED, "by its boost, the new head pushed one wrap ago");
+    pop_some(FP_AGED, 1);
+    wait_starts(534, 6);
+    expect_pick(FP_YOUNG, "with the head of FP_AGED 64 slots old across the wrap");
+    read_boosted(boosted_after);
+    grant_credits(32);
+    drain(8000);
+
+    // footprint sweep across two wraps
+    for (int h = 0; h < HOPPERS; h++)
+      credit_on[h] = 1'b0;
+    aging_bring_up(32, SWEEP_BOOST, 1'b0);
+    for (int h = 0; h < HOPPERS; h++) begin
+      reg_write_word(hopper_addr(h, 12'(GROUP_EVERY)), ALL_FOOTPRINTS);
+      reg_write_word(hopper_addr(h, AGE_THRESHOLD), 32'(SWEEP_LIMIT));
+    end
+    wait_starts(SWEEP_STAMP, 4);
+    repeat (2)
+      offer_group(GROUP_EVERY, accepted, desc);
+    wait_starts(480, 8);
+    read_boosted(boosted_before);
+    wait_starts(514, 4);
+    offer_group(GROUP_EVERY, accepted, desc);
+    wait_starts(517, 8);
+    expect_pick(0, "with every head boosted on a tie");
+
+    // pass 1: heads pushed two wraps ago
+    for (int f = 0; f < FOOTPRINTS; f++) begin
+      wait_starts(SWEEP_FIRST + f, 8);
+      expect_pick(f, "by its boost at depth 3, the new heads two wraps old");
+      pop_timed(f, pop_delay);
+    end
+
+    // pass 2: young heads
+    for (int f = 0; f < FOOTPRINTS; f++) begin
+      wait_starts(SWEEP_FIRST + FOOTPRINTS + f, 8);
+      expect_pick(f, "by its boost at depth 2, the new heads young");
+      if (f < FOOTPRINTS - 1) begin
+        pop_timed(f, pop_delay);
+        continue;
+      end
+
+      // The last pop is kicked so that its copy leaves in the cycle of the
+      // next slot start, the latest copy whose pop still reaches that pick.
+      // The boost flag follows the reloaded age by one cycle, so a flag one
+      // cycle later keeps the last footprint boosted for one more pick.
+      target = model.next_start - pop_delay;
+      while (model.cycle < target)
+        @(negedge clk);
+      pop_timed(f, last_delay);
+      if (last_delay != pop_delay)
+        bench_error($sformatf("last copy of the sweep left %0d cycles after its kick, %0d before", last_delay,
+                              pop_delay));
+    end
+    wait_starts(SWEEP_FIRST + 2 * FOOTPRINTS, 8);
+    expect_pick(0, "with the last boost dropped by a copy in the slot start cycle");
+    wait_starts(SWEEP_FIRST + 2 * FOOTPRINTS + 2, 8);
+    expect_pick(0, "with every head young");
+    read_boosted(boosted_after);
+    for (int h = 0; h < HOPPERS; h++)
+      if (boosted_after[h] - boosted_before[h] < 2 * FOOTPRINTS)
+        bench_error($sformatf("hopper %0d BOOSTED_PICKS went from %0d to %0d across %0d boosted picks", h,
+                              boosted_before[h], boosted_after[h], 2 * FOOTPRINTS));
+    grant_credits(32);
+    drain(8000);
+
+    // bit 9 of every weight
+    for (int h = 0; h < HOPPERS; h++)
+      credit_on[h] = 1'b0;
+    aging_bring_up(32, HIGH_BOOST, 1'b0);
+    for (int h = 0; h < HOPPERS; h++) begin
+      reg_write_word(hopper_addr(h, 12'(GROUP_EVERY)), ALL_FOOTPRINTS);
+      reg_write_word(hopper_addr(h, AGE_THRESHOLD), 32'd0);
+    end
+    offer_group(GROUP_EVERY, accepted, desc);
+    first_pick = model.starts_total + 3;
+    for (int f = 0; f < FOOTPRINTS; f++) begin
+      wait_starts(first_pick + f, 8);
+      expect_pick(f, "boosted by 512, the footprints below it emptied");
+      pop_some(f, 1);
+    end
+    grant_credits(32);
+    drain(8000);
+  endtask
+
   task automatic run_workload();
     stream_kind = STREAM_WORKLOAD;
     offer_percent = 100;
@@ -1185,6 +1605,7 @@
 
   task automatic run_registers();
     logic [31:0] value;
+    aging_cases();
     reset_both();
 
     // reset values
