--- a/tb/bhs_tb.sv
+++ b/tb/bhs_tb.sv
@@ -1047,6 +1047,8 @@
     traffic_on = 1'b1;
     for (int round = 0; round < 3; round++) begin
       cycles(1500 + below(3, 300));
+      midframe_sync();
+      expect_slip(KIND_MIDFRAME, 0, 1'b1, "after a restart in the middle of a superframe");
 
       // First round: a descriptor and a CREDITS read in the first cycle after
       // the reset. The bench can insist on a read of 0 only when the
@@ -1092,7 +1094,9 @@
       offer_percent = 14;
       reg_read_only(SLOT_CTRL);
       reg_read_only(hopper_addr(0, PLAN_CTRL));
+      expect_slip(KIND_RESET, 1, 1'b0, "after a core reset");
       reset_credit_case();
+      expect_slip(KIND_BOUNDARY, 1, 1'b0, "after the first slot_sync since the core reset");
     end
     cycles(1500);
     drain(8000);
@@ -1155,6 +1159,8 @@
     alternate_groups = '{12, 13, 14, 0};
     traffic_on = 1'b1;
     cycles(400);
+    midframe_sync();
+    expect_slip(KIND_MIDFRAME, 0, 1'b1, "after a restart in the middle of a superframe");
     for (int round = 0; round < 12; round++) begin
       int h = round % HOPPERS;
       int delay = 1 + round % 4;
@@ -1179,6 +1185,8 @@
     // a top register cut short, then a read of it
     cut_access(1'b0, ID, '0, 2, 1'b0, ID, '0);
     cut_access(1'b0, hopper_addr(2, CREDITS), '0, 1, 1'b0, DESC_COUNT, '0);
+    cut_access(1'b0, SLOT_STATUS, '0, 2, 1'b0, SLOT_STATUS, '0);
+    reg_reset_read_case();
     drain(8000);
     read_counters();
   endtask
@@ -1213,6 +1221,7 @@
       reg_access(1'b0, hopper_addr(h, DESC_FREE), '0, unused, 1'b0, 1);
     end
     reg_access(1'b0, ID, '0, value, 1'b0, 2);
+    slip_result(KIND_ID, 0, value === ID_RELEASE_13, $sformatf("ID reads %h, expected %h", value, ID_RELEASE_13));
 
     // read-only and reserved registers ignore writes
     reg_write_word(ID, 32'h1234_5678);
@@ -1220,7 +1229,7 @@
     reg_write_word(DESC_COUNT, 32'h55);
     reg_write_word(TOKEN_COUNT, 32'h66);
     reg_write_word(16'h8007, 32'h77);
-    reg_read_only(ID);
+    expect_id("after a write of 12345678");
     reg_read_only(SLOT_STATUS);
     reg_read_only(DESC_COUNT);
     reg_read_only(TOKEN_COUNT);
@@ -1335,6 +1344,23 @@
     reg_write_word(SUPERFRAME_SLOTS, 32'd3);
     cycles(600);
     reg_read_only(SLOT_STATUS);
+
+    // a slip under traffic, kept by a write of bit 8 = 0 and by reads, cleared by a write of 1
+    midframe_sync();
+    expect_slip(KIND_MIDFRAME, 0, 1'b1, "after a restart in the middle of a superframe");
+    reg_write_word(SLOT_STATUS, 32'hffff_feff);
+    reg_access(1'b0, SLOT_STATUS, 32'hffff_ffff, value);
+    expect_slip(KIND_CLEAR, 1, 1'b1, "after a write of fffffeff and a read with reg_wdata all ones");
+    reg_write_word(SLOT_STATUS, SYNC_SLIP);
+    expect_slip(KIND_CLEAR, 0, 1'b0, "after a clear");
+
+    // none on the counted start of slot 0
+    wait_slot_index(2, 20);
+    if (model.next_index != 0)
+      bench_error($sformatf("slot %0d comes after slot 2 with three slots to a superframe", model.next_index));
+    sync_at(model.next_start - 1);
+    cycles(20);
+    expect_slip(KIND_BOUNDARY, 0, 1'b0, "after slot_sync on the counted start of slot 0");
     wait_slot_start(2);
     reg_write_word(SUPERFRAME_SLOTS, 32'd4);
     reg_write_word(SLOT_CYCLES, 32'd128);
@@ -1719,6 +1745,7 @@
     credit_percent = 100;
     rel_percent = 100;
     bring_up(TABLE_MIXED, PLAN_RESTART, 48, 8, 32, 1'b1);
+    expect_slip(KIND_BOUNDARY, 1, 1'b0, "after the first slot_sync since reset");
 
     // limited dwells, with descriptors only early in each slot so that most picks see settled queues
     offer_early = 1'b1;
@@ -1752,7 +1779,13 @@
       else
         pulse_sync();
       cycles(100 + below(3, 200));
-      reg_read_only(SLOT_STATUS);
+      expect_slip(KIND_MIDFRAME, 0, 1'b1, $sformatf("after the restart of round %0d", round));
+      if (round % 2 == 0) begin
+        reg_write_word(SLOT_STATUS, 32'hffff_feff);
+        expect_slip(KIND_CLEAR, 1, 1'b1, "after a write of fffffeff");
+      end
+      reg_write_word(SLOT_STATUS, (round % 3 == 0) ? 32'hffff_ffff : SYNC_SLIP);
+      expect_slip(KIND_CLEAR, 0, 1'b0, "after a clear");
       reg_read_only(hopper_addr(round % HOPPERS, PLAN_CTRL));
     end
 
@@ -1765,13 +1798,16 @@
     cycles(300);
     pulse_sync();
     cycles(200);
+    expect_slip(KIND_BOUNDARY, 2, 1'b0, "after slot_sync with SLOT_CTRL bit 0 clear");
     reg_write_word(SLOT_CYCLES, 32'd48);
     reg_write_word(SLOT_CTRL, 32'd1);
     cycles(100);
     pulse_sync();
     cycles(600);
+    expect_slip(KIND_BOUNDARY, 4, 1'b0, "after the first slot_sync since SLOT_CTRL bit 0 was set again");
     drain(8000);
     read_counters();
+    sync_slip_cases();
     dwell_gap_case();
     estimate_case();
     halving_case();
@@ -2138,6 +2174,334 @@
   endtask
 
   // ------------------------------------------------------------------
+  // sync slips, SLOT_STATUS bit 8
+
+  localparam logic [31:0] ID_RELEASE_13 = 32'h4248_5302;
+  localparam logic [31:0] SYNC_SLIP = 32'h0000_0100;
+  localparam int SLIP_SLOT = 512;
+  localparam int OVERLAP_LEADS = 48;
+
+  // Kinds of case behind the slip_cases figure. Each must exercise all its
+  // sub-cases, one bit each:
+  //   midframe: 0 flag set, 1 slot index and count after the restart
+  //   boundary: 0 on a counted start of slot 0, 1 first after a core reset,
+  //     2 with SLOT_CTRL bit 0 clear, 3 on a counted start of another slot,
+  //     4 first after SLOT_CTRL bit 0 is set again, 5 a cycle before a counted start of slot 0
+  //   clear: 0 cleared, 1 kept by a write of bit 8 = 0, 2 other bits read-only, 3 kept by reads
+  //   overlap: 0 slip before reg_req rose, 1 between reg_req and reg_ack, 2 after reg_ack rose
+  //   reset: 0 kept through reg_rst_n, 1 cleared by rst_n, each read in the first reg_clk cycle after
+  //   id: 0 revision byte 0x02
+  localparam int KIND_MIDFRAME = 0;
+  localparam int KIND_BOUNDARY = 1;
+  localparam int KIND_CLEAR = 2;
+  localparam int KIND_OVERLAP = 3;
+  localparam int KIND_RESET = 4;
+  localparam int KIND_ID = 5;
+  localparam int SLIP_KINDS = 6;
+
+  string      slip_kind_name [SLIP_KINDS] = '{"midframe", "boundary", "clear", "overlap", "reset", "id"};
+  logic [7:0] slip_seen [SLIP_KINDS];
+  bit         slip_failed [SLIP_KINDS];
+  int         slip_checks;
+  int         slip_misses;
+
+  function automatic logic [7:0] slip_wanted(input int kind);
+    case (kind)
+      KIND_MIDFRAME: return 8'h03;
+      KIND_BOUNDARY: return 8'h3f;
+      KIND_CLEAR: return 8'h0f;
+      KIND_OVERLAP: return 8'h07;
+      KIND_RESET: return 8'h03;
+      default: return 8'h01;
+    endcase
+  endfunction
+
+  function automatic int slip_cases();
+    int count = 0;
+    for (int kind = 0; kind < SLIP_KINDS; kind++)
+      if (slip_seen[kind] == slip_wanted(kind) && !slip_failed[kind])
+        count++;
+    return count;
+  endfunction
+
+  function automatic void slip_result(input int kind, input int sub, input bit passed, input string text);
+    slip_checks++;
+    slip_seen[kind][sub] = 1'b1;
+    if (!passed) begin
+      slip_misses++;
+      slip_failed[kind] = 1'b1;
+      bench_error(text);
+    end
+  endfunction
+
+  // Both rise early in a clk cycle, the request at a falling edge of reg_clk
+  // and the acknowledge at a rising one, so the falling edge of clk sees the
+  // cycle of each rise.
+  longint req_rise;
+  longint ack_rise;
+  bit     req_high;
+  bit     ack_high;
+
+  always @(negedge clk) begin
+    if (reg_req === 1'b1 && !req_high)
+      req_rise = model.cycle;
+    if (reg_ack === 1'b1 && !ack_high)
+      ack_rise = model.cycle;
+    req_high = reg_req === 1'b1;
+    ack_high = reg_ack === 1'b1;
+  end
+
+  task automatic expect_slip(input int kind, input int sub, input bit expected, input string when);
+    logic [31:0] status;
+    reg_read_word(SLOT_STATUS, status);
+    slip_result(kind, sub, status[8] === expected,
+                $sformatf("SYNC_SLIP reads %b %s, expected %b", status[8], when, expected));
+  endtask
+
+  // the flag, and the restart seen in the slot index and the superframe count
+  task automatic expect_restart(input int kind, input int sub, input bit expected, input logic [31:0] previous,
+                                input string when);
+    logic [31:0] status;
+    reg_read_word(SLOT_STATUS, status);
+    slip_result(kind, sub, status[8] === expected,
+                $sformatf("SYNC_SLIP reads %b %s, expected %b", status[8], when, expected));
+    slip_result(KIND_MIDFRAME, 1, status[6:0] === 7'd0 && status[31:16] === previous[31:16] + 16'd1,
+                $sformatf("SLOT_STATUS reads %h %s, %h before it, expected slot 0 of the next superframe", status,
+                          when, previous));
+  endtask
+
+  task automatic expect_id(input string when);
+    logic [31:0] value;
+    reg_read_word(ID, value);
+    slip_result(KIND_ID, 0, value === ID_RELEASE_13, $sformatf("ID reads %h %s, expected %h", value, when,
+                                                               ID_RELEASE_13));
+  endtask
+
+  // slot_sync high in cycle at, so that slot 0 starts in at + 1
+  task automatic sync_at(input longint at);
+    @(negedge clk);
+    while (model.cycle < at)
+      @(negedge clk);
+    if (model.cycle != at)
+      bench_error($sformatf("slot_sync meant for cycle %0d comes in cycle %0d", at, model.cycle));
+    slot_sync = 1'b1;
+    @(negedge clk);
+    slot_sync = 1'b0;
+  endtask
+
+  // a restart in the middle of the current slot, well clear of its ends
+  task automatic midframe_sync();
+    wait_slot_start(20);
+    pulse_sync();
+    cycles(20);
+  endtask
+
+  task automatic reg_reset_status(output logic [31:0] status);
+    if ($realtime != last_reg_edge)
+      reg_edge();
+    reg_rst_n = 1'b0;
+    repeat (4)
+      reg_edge();
+    reg_rst_n = 1'b1;
+    reg_read_word(SLOT_STATUS, status);
+  endtask
+
+  task automatic core_reset_status(output logic [31:0] status);
+    @(negedge clk);
+    rst_n = 1'b0;
+    cycles(20);
+    rst_n = 1'b1;
+    reg_read_word(SLOT_STATUS, status);
+    wait_ready();
+  endtask
+
+  // one more register-port reset, the first access after it, then a clear
+  task automatic reg_reset_read_case();
+    logic [31:0] status;
+    reg_reset_status(status);
+    slip_result(KIND_RESET, 0, status[8] === 1'b1,
+                $sformatf("SYNC_SLIP reads %b in the first access after reg_rst_n, expected 1", status[8]));
+    expect_slip(KIND_RESET, 0, 1'b1, "after the register-port resets");
+    reg_write_word(SLOT_STATUS, SYNC_SLIP);
+    expect_slip(KIND_CLEAR, 0, 1'b0, "after a clear");
+  endtask
+
+  // Each trial sets the flag and then clears it, with slot_sync pulsed a
+  // growing number of cycles after the clear was started. The slip then falls
+  // before reg_req rises, between reg_req and reg_ack, or after reg_ack.
+  task automatic clear_overlap_case();
+    logic [31:0] value;
+    longint slip;
+    longint request;
+    longint acknowledge;
+    int before_request;
+    int overlapped [2];
+    int after_ack;
+    before_request = 0;
+    overlapped = '{0, 0};
+    after_ack = 0;
+    for (int lead = 0; lead < OVERLAP_LEADS; lead++) begin
+      pulse_sync();
+      cycles(20);
+      fork
+        reg_write_word(SLOT_STATUS, SYNC_SLIP);
+        begin
+          cycles(lead);
+          slot_sync = 1'b1;
+          slip = model.cycle;
+          @(negedge clk);
+          slot_sync = 1'b0;
+        end
+      join
+      request = req_rise;
+      acknowledge = ack_rise;
+      cycles(4);
+      reg_read_word(SLOT_STATUS, value);
+      if (slip < request) begin
+        before_request++;
+        slip_result(KIND_OVERLAP, 0, value[8] === 1'b0,
+                    $sformatf("SYNC_SLIP reads %b, slip in cycle %0d before the clear's request in %0d", value[8], slip,
+                              request));
+      end
+      else if (slip < acknowledge) begin
+        overlapped[value[8] === 1'b1]++;
+        slip_result(KIND_OVERLAP, 1, !$isunknown(value[8]), "SYNC_SLIP reads unknown after a clear overlapped by a slip");
+      end
+      else begin
+        after_ack++;
+        slip_result(KIND_OVERLAP, 2, value[8] === 1'b1,
+                    $sformatf("SYNC_SLIP reads %b, slip in cycle %0d after the clear's acknowledge in %0d", value[8],
+                              slip, acknowledge));
+      end
+      if (lead == 0)
+        $display("clear of SYNC_SLIP: reg_req rose in cycle %0d, reg_ack in %0d", request, acknowledge);
+    end
+    $display("clear of SYNC_SLIP overlapped by a slip: %0d before reg_req, %0d between reg_req and reg_ack (%0d read 0, %0d read 1), %0d after reg_ack",
+             before_request, overlapped[0] + overlapped[1], overlapped[0], overlapped[1], after_ack);
+  endtask
+
+  // The slot unit runs with traffic drained. Slots of 512 cycles, four to a
+  // superframe, leave room for the reads around each restart.
+  task automatic sync_slip_cases();
+    logic [31:0] previous;
+    logic [31:0] status;
+    watchdog_limit += 60000;
+    expect_id("with the slot unit running");
+
+    wait_slot_start(2);
+    reg_write_word(SLOT_CYCLES, 32'(SLIP_SLOT));
+    wait_slot_start(2);
+    reg_write_word(SUPERFRAME_SLOTS, 32'd4);
+    reg_write_word(SLOT_STATUS, SYNC_SLIP);
+    expect_slip(KIND_CLEAR, 0, 1'b0, "after a clear");
+
+    // slot_sync on the counted start of slot 0, then a cycle before it
+    wait_slot_index(3, 20);
+    reg_read_word(SLOT_STATUS, previous);
+    if (model.next_index != 0)
+      bench_error($sformatf("slot %0d comes after slot 3 with four slots to a superframe", model.next_index));
+    sync_at(model.next_start - 1);
+    cycles(20);
+    expect_restart(KIND_BOUNDARY, 0, 1'b0, previous, "after slot_sync on the counted start of slot 0");
+    wait_slot_index(3, 20);
+    reg_read_word(SLOT_STATUS, previous);
+    sync_at(model.next_start - 2);
+    cycles(20);
+    expect_restart(KIND_BOUNDARY, 5, 1'b1, previous, "after slot_sync a cycle before the counted start of slot 0");
+    reg_write_word(SLOT_STATUS, SYNC_SLIP);
+    expect_slip(KIND_CLEAR, 0, 1'b0, "after a clear");
+
+    // slot_sync on the counted start of slot 2
+    wait_slot_index(1, 20);
+    reg_read_word(SLOT_STATUS, previous);
+    sync_at(model.next_start - 1);
+    cycles(20);
+    expect_restart(KIND_BOUNDARY, 3, 1'b1, previous, "after slot_sync on the counted start of slot 2");
+
+    // writes and reads that must leave the flag and the other bits alone
+    wait_slot_start(4);
+    reg_read_word(SLOT_STATUS, previous);
+    reg_write_word(SLOT_STATUS, 32'hffff_feff);
+    reg_read_word(SLOT_STATUS, status);
+    slip_result(KIND_CLEAR, 1, status[8] === 1'b1, $sformatf("SYNC_SLIP reads %b after a write of fffffeff", status[8]));
+    slip_result(KIND_CLEAR, 2, status === previous, $sformatf("SLOT_STATUS reads %h after a write of fffffeff, %h before it",
+                                                             status, previous));
+    reg_write_word(SLOT_STATUS, 32'h0000_0000);
+    expect_slip(KIND_CLEAR, 1, 1'b1, "after a write of 0");
+    reg_access(1'b0, SLOT_STATUS, 32'hffff_ffff, status);
+    expect_slip(KIND_CLEAR, 3, 1'b1, "after two reads, one with reg_wdata all ones");
+    reg_write_word(SLOT_STATUS, 32'hffff_ffff);
+    reg_read_word(SLOT_STATUS, status);
+    slip_result(KIND_CLEAR, 0, status[8] === 1'b0, $sformatf("SYNC_SLIP reads %b after a write of ffffffff", status[8]));
+    slip_result(KIND_CLEAR, 2, status === (previous & ~SYNC_SLIP),
+                $sformatf("SLOT_STATUS reads %h after a write of ffffffff, %h before it", status, previous));
+
+    // restart in the middle of a superframe, then the count goes on from it
+    wait_slot_index(2, 100);
+    reg_read_word(SLOT_STATUS, previous);
+    pulse_sync();
+    cycles(20);
+    expect_restart(KIND_MIDFRAME, 0, 1'b1, previous, "after slot_sync in the middle of slot 2");
+    wait_slot_start(20);
+    reg_read_word(SLOT_STATUS, status);
+    slip_result(KIND_MIDFRAME, 1, status === {previous[31:16] + 16'd1, 16'h0101},
+                $sformatf("SLOT_STATUS reads %h a slot after the restart, %h before it", status, previous));
+    reg_write_word(SLOT_STATUS, SYNC_SLIP);
+
+    // slot_sync ignored while disabled, and the first one after enabling
+    wait_slot_start(2);
+    reg_write_word(SLOT_CTRL, 32'd0);
+    cycles(40);
+    pulse_sync();
+    cycles(20);
+    expect_slip(KIND_BOUNDARY, 2, 1'b0, "after slot_sync with SLOT_CTRL bit 0 clear");
+    reg_write_word(SLOT_CTRL, 32'd1);
+    cycles(40);
+    pulse_sync();
+    cycles(20);
+    expect_slip(KIND_BOUNDARY, 4, 1'b0, "after the first slot_sync since SLOT_CTRL bit 0 was set again");
+    midframe_sync();
+    expect_slip(KIND_MIDFRAME, 0, 1'b1, "after the second slot_sync since SLOT_CTRL bit 0 was set again");
+    reg_write_word(SLOT_STATUS, SYNC_SLIP);
+
+    // the same with no slot_sync while disabled
+    wait_slot_start(2);
+    reg_write_word(SLOT_CTRL, 32'd0);
+    cycles(40);
+    reg_write_word(SLOT_CTRL, 32'd1);
+    cycles(40);
+    pulse_sync();
+    cycles(20);
+    expect_slip(KIND_BOUNDARY, 4, 1'b0, "after the first slot_sync since SLOT_CTRL bit 0 was cleared and set");
+
+    clear_overlap_case();
+
+    // kept through a register-port reset, cleared by a core reset
+    midframe_sync();
+    reg_reset_status(status);
+    slip_result(KIND_RESET, 0, status[8] === 1'b1,
+                $sformatf("SYNC_SLIP reads %b in the first access after reg_rst_n, expected 1", status[8]));
+    expect_slip(KIND_RESET, 0, 1'b1, "after reg_rst_n");
+    core_reset_status(status);
+    slip_result(KIND_RESET, 1, status === 32'd0,
+                $sformatf("SLOT_STATUS reads %h in the first access after rst_n, expected 0", status));
+    expect_id("after a core reset");
+
+    // the first slot_sync after the core reset, then one in the middle of slot 0
+    reg_write_word(SLOT_CYCLES, 32'(SLIP_SLOT));
+    reg_write_word(SUPERFRAME_SLOTS, 32'd4);
+    reg_write_word(SLOT_CTRL, 32'd1);
+    pulse_sync();
+    cycles(20);
+    expect_slip(KIND_BOUNDARY, 1, 1'b0, "after the first slot_sync since the core reset");
+    midframe_sync();
+    expect_slip(KIND_MIDFRAME, 0, 1'b1, "after a restart in slot 0");
+    core_reset_status(status);
+    slip_result(KIND_RESET, 1, status[8] === 1'b0,
+                $sformatf("SYNC_SLIP reads %b in the first access after rst_n, expected 0", status[8]));
+  endtask
+
+  // ------------------------------------------------------------------
   // watchdog
 
   initial begin
@@ -2166,6 +2530,12 @@
   initial begin
     tb_cycle = 0;
     bench_errors = 0;
+    slip_checks = 0;
+    slip_misses = 0;
+    for (int kind = 0; kind < SLIP_KINDS; kind++) begin
+      slip_seen[kind] = '0;
+      slip_failed[kind] = 1'b0;
+    end
     rst_n = 1'b0;
     reg_rst_n = 1'b0;
     scan_en = 1'b0;
@@ -2253,6 +2623,18 @@
       if (copy < 99.0)
         bench_error($sformatf("copy rate %0.2f%% with allocate waiting for the copied bank, goal 99%%", copy));
     end
+    if (slip_checks > 0)
+      $display("sync slip checks: %0d, %0d failed", slip_checks, slip_misses);
+    if (test == "slot_restart") begin
+      for (int kind = 0; kind < SLIP_KINDS; kind++) begin
+        $display("slip case %s: sub-cases %b of %b, %s", slip_kind_name[kind], slip_seen[kind], slip_wanted(kind),
+                 slip_failed[kind] ? "failed" : "passed");
+        if (slip_seen[kind] != slip_wanted(kind))
+          bench_error($sformatf("slip case %s not exercised in full", slip_kind_name[kind]));
+      end
+      $display("FIGURE slip_cases %0d", slip_cases());
+      $display("FIGURE slip_misses %0d", slip_misses);
+    end
     if (model.errors == 0 && model.bench_faults == 0 && bench_errors == 0)
       $display("BENCH PASS");
     else begin
