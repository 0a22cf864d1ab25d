--- a/tb/bhs_tb.sv
+++ b/tb/bhs_tb.sv
@@ -937,6 +937,179 @@
   // ------------------------------------------------------------------
   // runs
 
+  // head aging cases of test=registers
+
+  localparam logic [11:0] AGE_THRESHOLD = 12'h606;
+  localparam logic [11:0] AGE_BOOST = 12'h607;
+  localparam logic [11:0] BOOSTED_PICKS = 12'h608;
+  localparam int FP_AGED = 4;
+  localparam int FP_YOUNG = 10;
+  localparam int AGE_LIMIT = 100;
+
+  // Only groups FP_AGED and FP_YOUNG, one-entry superframes, threshold 100 in every hopper
+  task automatic aging_bring_up(input int slot_length, input int boost);
+    reset_both();
+    reg_write_word(SLOT_CYCLES, 32'(slot_length));
+    reg_write_word(SUPERFRAME_SLOTS, 32'd1);
+    for (int h = 0; h < HOPPERS; h++) begin
+      reg_write_word(hopper_addr(h, 12'(FP_AGED)), bit_of(FP_AGED));
+      reg_write_word(hopper_addr(h, 12'(FP_YOUNG)), bit_of(FP_YOUNG));
+      reg_write_word(plan_addr(h, 1, 0, 0), ALL_FOOTPRINTS);
+      reg_write_word(plan_addr(h, 1, 0, 1), 32'd0);
+      reg_write_word(hopper_addr(h, AGE_THRESHOLD), 32'(AGE_LIMIT));
+      reg_write_word(hopper_addr(h, AGE_BOOST), 32'(boost));
+      reg_read_only(hopper_addr(h, AGE_THRESHOLD));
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
+  task automatic read_boosted(output int picks [HOPPERS]);
+    logic [31:0] value;
+    for (int h = 0; h < HOPPERS; h++) begin
+      reg_read_word(hopper_addr(h, BOOSTED_PICKS), value);
+      picks[h] = int'(value);
+    end
+  endtask
+
+  // one credit kick per hopper, and exactly one copy from each
+  task automatic pop_one(input int f);
+    int sent [HOPPERS];
+    for (int h = 0; h < HOPPERS; h++)
+      sent[h] = model.hopper_copies[h];
+    kick_hoppers(1'b1);
+    cycles(8);
+    for (int h = 0; h < HOPPERS; h++)
+      if (model.hopper_copies[h] != sent[h] + 1 || copy_last_footprint[h] != f)
+        bench_error($sformatf("hopper %0d sent %0d copies on one credit, last of footprint %0d, expected one of %0d",
+                              h, model.hopper_copies[h] - sent[h], copy_last_footprint[h], f));
+  endtask
+
+  // Footprint FP_AGED holds one pointer for 300 slots with no credits, so it is
+  // boosted from 101 slots on and keeps the boost past 256, although
+  // BOOSTED_PICKS must not count its picks before AGE_BOOST turns from 0 to 100
+  // at slot 150. FP_YOUNG's five pointers, pushed at slot 232, outweigh it
+  // unboosted. A second pointer is pushed 2 slots before the head is copied, and
+  // the age must then be 2: the next pick goes to FP_YOUNG, and with the
+  // threshold at 50 and FP_YOUNG refilled, the pick turns to FP_AGED exactly 49
+  // slots later. BOOSTED_PICKS must then stay put under steady traffic. Last
+  // come three heads across two wraps of the slot count: the heads after the
+  // first two copies have waited more than 256 slots while their stamps differ
+  // from the count by 24 and 13, and must keep the boost, now the largest, which
+  // takes weights past 1,023.
+  task automatic aging_cases();
+    longint accepted;
+    logic [63:0] desc;
+    int boosted_before [HOPPERS];
+    int boosted_after [HOPPERS];
+    watchdog_limit += 60000;
+    for (int h = 0; h < HOPPERS; h++)
+      credit_on[h] = 1'b0;
+
+    aging_bring_up(32, 0);
+    wait_starts(2, 4);
+    offer_group(FP_AGED, accepted, desc);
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
+      if (boosted_before[h] < 100 || boosted_before[h] > 150)
+        bench_error($sformatf("hopper %0d BOOSTED_PICKS %0d after about 130 boosted picks", h, boosted_before[h]));
+    wait_starts(300, 4);
+    offer_group(FP_AGED, accepted, desc);
+    wait_starts(302, 6);
+    pop_one(FP_AGED);
+    wait_starts(303, 8);
+    expect_pick(FP_YOUNG, "with the new head 2 slots old");
+    read_boosted(boosted_before);
+    $display("aging: hopper 0 BOOSTED_PICKS %0d once the overdue head has left", boosted_before[0]);
+
+    // age probe: FP_YOUNG emptied and refilled, threshold 50
+    wait_starts(318, 6);
+    repeat (5)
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
+    aging_bring_up(16, 1023);
+    wait_starts(100, 4);
+    offer_group(FP_AGED, accepted, desc);
+    wait_starts(250, 4);
+    offer_group(FP_AGED, accepted, desc);
+    wait_starts(262, 4);
+    offer_group(FP_AGED, accepted, desc);
+    wait_starts(500, 4);
+    for (int i = 0; i < 5; i++)
+      offer_group(FP_YOUNG, accepted, desc);
+    wait_starts(520, 6);
+    expect_pick(FP_AGED, "by its boost");
+    wait_starts(530, 6);
+    pop_one(FP_AGED);
+    wait_starts(531, 6);
+    expect_pick(FP_AGED, "by its boost, the new head pushed two wraps ago");
+    pop_one(FP_AGED);
+    wait_starts(532, 6);
+    expect_pick(FP_AGED, "by its boost, the new head pushed one wrap ago");
+    pop_one(FP_AGED);
+    wait_starts(533, 6);
+    expect_pick(FP_YOUNG, "with FP_AGED empty");
+    read_boosted(boosted_after);
+    grant_credits(32);
+    drain(8000);
+  endtask
+
   task automatic run_workload();
     stream_kind = STREAM_WORKLOAD;
     offer_percent = 100;
@@ -1172,6 +1345,7 @@
 
   task automatic run_registers();
     logic [31:0] value;
+    aging_cases();
     reset_both();
 
     // reset values
