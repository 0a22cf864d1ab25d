--- a/tb/bhs_tb.sv
+++ b/tb/bhs_tb.sv
@@ -1777,4 +1777,5 @@
     halving_case();
     read_counters();
+    slot_status_case();
   endtask
 
@@ -2137,4 +2138,354 @@
     end
   endtask
+
+  // ------------------------------------------------------------------
+  // SLOT_STATUS across superframe starts
+
+  // SLOT_STATUS is read back to back while slot_sync places superframe starts,
+  // counted ones and ones that slot_sync makes, at chosen offsets from the rise
+  // of reg_req. The register is sampled in one cycle between the rise of
+  // reg_req and the rise of reg_ack, so a start at a small enough offset reads
+  // the new superframe and one at a larger offset the old. A search finds the
+  // last offset that reads the new superframe, so a read at that offset samples
+  // the first cycle of the superframe. For both kinds of start, the first
+  // setting must show the old superframe one offset later, and every setting
+  // must show the new one at that offset.
+  localparam logic [31:0] STATUS_FIELDS = 32'hffff_007f;
+  localparam int STATUS_HISTORY = 256;
+  localparam int STATUS_SETTINGS = 3;
+  localparam int STATUS_SEARCHES = 12;
+  localparam int STATUS_TRIES = 3;
+  localparam int START_COUNTED = 0;
+  localparam int START_SYNC = 1;
+
+  int          status_lengths [STATUS_SETTINGS] = '{24, 20, 27};
+  int          status_frames [STATUS_SETTINGS] = '{3, 4, 5};
+  string       start_name [2] = '{"counted", "slot_sync"};
+
+  // Held value of each recent cycle, and what started in it: 1 a slot other
+  // than slot 0, 2 a counted slot 0, 3 a slot 0 made by slot_sync.
+  logic [31:0] status_held [STATUS_HISTORY] = '{default: '0};
+  int          status_mark [STATUS_HISTORY] = '{default: 0};
+  longint      status_req = 0;
+  longint      status_ack = 0;
+  bit          status_req_high = 1'b0;
+  bit          status_ack_high = 1'b0;
+
+  bit          status_reading = 1'b0;
+  int          status_setting = 0;
+  int          status_length = 0;
+  int          status_frame = 0;
+  longint      status_period = 0;
+  longint      status_width = 0;
+  int          status_reads = 0;
+  int          status_across [2] = '{0, 0};
+  logic [63:0] status_new [2][STATUS_SETTINGS];
+  logic [63:0] status_old [2][STATUS_SETTINGS];
+  logic [63:0] search_new = '0;
+  logic [63:0] search_old = '0;
+
+  initial
+    foreach (status_new[kind, setting]) begin
+      status_new[kind][setting] = '0;
+      status_old[kind][setting] = '0;
+    end
+
+  function automatic int status_at(input longint at);
+    return int'(at % STATUS_HISTORY);
+  endfunction
+
+  always @(negedge clk) begin
+    longint last;
+    last = model.cycle - 1;
+    if (last >= 0) begin
+      status_held[status_at(last)] = model.slot_status() & STATUS_FIELDS;
+      if (model.last_slot_start != last)
+        status_mark[status_at(last)] = 0;
+      else if (model.slot_index != 0)
+        status_mark[status_at(last)] = 1;
+      else
+        status_mark[status_at(last)] = (model.last_sync == last - 1) ? 3 : 2;
+    end
+    if (reg_req === 1'b1 && !status_req_high)
+      status_req = model.cycle;
+    if (reg_ack === 1'b1 && !status_ack_high)
+      status_ack = model.cycle;
+    status_req_high = reg_req === 1'b1;
+    status_ack_high = reg_ack === 1'b1;
+  end
+
+  // a read against the values held from the rise of reg_req to the rise of reg_ack
+  function automatic void status_judge(input logic [31:0] value, input longint request, input longint acknowledge);
+    longint start = -1;
+    int starts = 0;
+    bit held = 1'b0;
+    bit old_seen = 1'b0;
+    bit new_seen = 1'b0;
+    bit stale_held = 1'b0;
+    logic [31:0] stale = '0;
+    if (acknowledge < request || acknowledge - request >= 64) begin
+      bench_error($sformatf("SLOT_STATUS read with reg_req rising in cycle %0d and reg_ack in %0d", request, acknowledge));
+      return;
+    end
+    for (longint c = request; c <= acknowledge; c++)
+      if (status_mark[status_at(c)] >= 2) begin
+        start = c;
+        starts++;
+      end
+    for (longint c = request; c <= acknowledge; c++)
+      if (status_held[status_at(c)] === value) begin
+        held = 1'b1;
+        if (c < start)
+          old_seen = 1'b1;
+        else
+          new_seen = 1'b1;
+      end
+    if (starts == 1) begin
+      stale = {status_held[status_at(start - 1)][31:16], 16'h0000};
+      for (longint c = request; c < start; c++)
+        if (status_held[status_at(c)] === stale)
+          stale_held = 1'b1;
+    end
+
+    if (!held && starts == 1 && value === stale)
+      bench_error($sformatf("SLOT_STATUS reads %h across the %s superframe start in cycle %0d, index 0 with the count of the superframe before, expected %h or %h",
+                            value, start_name[status_mark[status_at(start)] - 2], start,
+                            status_held[status_at(start - 1)], status_held[status_at(start)]));
+    else if (!held)
+      bench_error($sformatf("SLOT_STATUS reads %h, not a value held from cycle %0d to %0d (%h to %h)", value, request,
+                            acknowledge, status_held[status_at(request)], status_held[status_at(acknowledge)]));
+
+    // Only a start whose stale value was not held before it in the access can
+    // tell the fault, so only such a read counts.
+    if (starts == 1 && !stale_held) begin
+      int kind = status_mark[status_at(start)] - 2;
+      int offset = int'(start - request);
+      status_across[kind]++;
+      if (new_seen || value === stale)
+        search_new[offset] = 1'b1;
+      else if (old_seen)
+        search_old[offset] = 1'b1;
+      if (new_seen)
+        status_new[kind][status_setting][offset] = 1'b1;
+      else if (old_seen)
+        status_old[kind][status_setting][offset] = 1'b1;
+    end
+  endfunction
+
+  task automatic status_reader();
+    logic [31:0] value;
+    logic [31:0] previous = '0;
+    logic [15:0] frames;
+    longint last_request = -1;
+    int step;
+    bit first = 1'b1;
+    while (status_reading) begin
+      reg_read_word(SLOT_STATUS, value);
+      value = value & STATUS_FIELDS;
+      status_reads++;
+      if (last_request >= 0)
+        status_period = status_req - last_request;
+      last_request = status_req;
+      status_width = status_ack - status_req;
+      status_judge(value, status_req, status_ack);
+
+      // slot time, count x SUPERFRAME_SLOTS + index
+      frames = value[31:16] - previous[31:16];
+      step = int'($signed(frames)) * status_frame + int'(value[6:0]) - int'(previous[6:0]);
+      if (!first && step < 0)
+        bench_error($sformatf("SLOT_STATUS reads %h after %h, slot time back by %0d", value, previous, -step));
+      previous = value;
+      first = 1'b0;
+    end
+  endtask
+
+  // Index and position of the slot that holds a cycle, with slots counted
+  // from a start of a given index and no slot_sync in between.
+  function automatic void status_slot(input longint origin, input int first, input longint at, output int index,
+                                      output int position);
+    longint elapsed = at - origin;
+    index = int'((longint'(first) + elapsed / status_length) % status_frame);
+    position = int'(elapsed % status_length);
+  endfunction
+
+  // A start made by slot_sync may come no earlier than 16 cycles into a slot.
+  // One that shows the fault needs slot 2 or later in progress, so that the
+  // stale value was held long before.
+  function automatic bit status_sync_allowed(input longint origin, input int first, input longint start,
+                                             input bit telling);
+    int index;
+    int position;
+    if (start - 1 <= model.cycle || start - 1 < origin)
+      return 1'b0;
+    status_slot(origin, first, start - 1, index, position);
+    if (position < 15)
+      return 1'b0;
+    return !telling || (index >= 2 && !(position == status_length - 1 && index == status_frame - 1));
+  endfunction
+
+  // the start at target itself, with slots counted from origin
+  function automatic bit status_start_fits(input int kind, input longint origin, input int first, input longint target);
+    int index;
+    int position;
+    if (kind == START_SYNC)
+      return status_sync_allowed(origin, first, target, 1'b1);
+    if (target <= model.cycle + 1)
+      return 1'b0;
+    status_slot(origin, first, target, index, position);
+    return index == 0 && position == 0;
+  endfunction
+
+  longint      status_syncs [$];
+
+  // A chain of restarts ending with one in cycle last, each 16 to
+  // status_length cycles after the one before, the first allowed in the slots
+  // now running. A restart moves the phase of the slots by a few cycles at
+  // most, so short slots can take several.
+  function automatic bit status_chain(input longint last, input int count);
+    for (longint first = last - 16 * count; first >= last - count * status_length; first--)
+      if (status_sync_allowed(model.last_slot_start, model.slot_index, first, 1'b0)) begin
+        longint rest = last - first - 16 * count;
+        longint at = first;
+        status_syncs.delete();
+        for (int i = 0; i < count; i++) begin
+          longint extra = (rest > status_length - 16) ? status_length - 16 : rest;
+          status_syncs.push_back(at);
+          at += 16 + extra;
+          rest -= extra;
+        end
+        status_syncs.push_back(last);
+        return 1'b1;
+      end
+    return 1'b0;
+  endfunction
+
+  // the restarts that place a start of one kind in cycle target
+  function automatic bit status_plan(input int kind, input longint target);
+    status_syncs.delete();
+    if (status_start_fits(kind, model.last_slot_start, model.slot_index, target)) begin
+      if (kind == START_SYNC)
+        status_syncs.push_back(target);
+      return 1'b1;
+    end
+    for (int count = 0; count <= 4; count++)
+      for (int x = 16; x < status_length; x++) begin
+        longint setup = (kind == START_SYNC) ? target - 2 * status_length - x : target - status_length * status_frame;
+        if (status_chain(setup, count)) begin
+          if (kind == START_SYNC)
+            status_syncs.push_back(target);
+          return 1'b1;
+        end
+      end
+    return 1'b0;
+  endfunction
+
+  task automatic status_sync(input longint at);
+    while (model.cycle < at)
+      @(negedge clk);
+    if (model.cycle != at)
+      bench_error($sformatf("slot_sync meant for cycle %0d comes in cycle %0d", at, model.cycle));
+    slot_sync = 1'b1;
+    @(negedge clk);
+    slot_sync = 1'b0;
+  endtask
+
+  // A superframe start of one kind at an offset from the rise of reg_req of a
+  // coming read. The reads follow each other every status_period cycles.
+  task automatic status_probe(input int kind, input int offset);
+    longint target = -1;
+    @(negedge clk);
+    for (int k = 1; k <= 8 && target < 0; k++)
+      if (status_plan(kind, status_req + k * status_period + offset))
+        target = status_req + k * status_period + offset;
+    if (target < 0) begin
+      bench_error($sformatf("no place for a %s superframe start %0d cycles after reg_req", start_name[kind], offset));
+      return;
+    end
+    foreach (status_syncs[i])
+      status_sync(status_syncs[i] - 1);
+    while (status_req <= target)
+      @(negedge clk);
+  endtask
+
+  // last offset that read the new superframe, first that read the old
+  function automatic void status_bounds(output int last_new, output int first_old);
+    last_new = -1;
+    first_old = int'(status_width) + 1;
+    for (int offset = 0; offset < 64; offset++) begin
+      if (search_new[offset])
+        last_new = offset;
+      if (search_old[offset] && offset < first_old)
+        first_old = offset;
+    end
+  endfunction
+
+  task automatic status_search(output int last_new);
+    int first_old;
+    status_bounds(last_new, first_old);
+    for (int round = 0; round < STATUS_SEARCHES && first_old - last_new > 1; round++) begin
+      status_probe(START_SYNC, (last_new + first_old) / 2);
+      status_bounds(last_new, first_old);
+    end
+    if (first_old != last_new + 1)
+      bench_error($sformatf("SLOT_STATUS reads the new superframe up to %0d cycles after reg_req and the old from %0d on",
+                            last_new, first_old));
+  endtask
+
+  task automatic slot_status_case();
+    int boundary = -1;
+    longint began = tb_cycle;
+    watchdog_limit += 12000;
+    for (int s = 0; s < STATUS_SETTINGS; s++) begin
+      status_setting = s;
+      status_length = status_lengths[s];
+      status_frame = status_frames[s];
+
+      // Slot registers must not be written across a slot start, and the
+      // short slots leave no room for a write, so a core reset stops them.
+      @(negedge clk);
+      rst_n = 1'b0;
+      cycles(20);
+      rst_n = 1'b1;
+      wait_ready();
+      reg_write_word(SLOT_CYCLES, 32'(status_length));
+      reg_write_word(SUPERFRAME_SLOTS, 32'(status_frame));
+      reg_write_word(SLOT_CTRL, 32'd1);
+      pulse_sync();
+      wait_slot_start(0);
+
+      // the search, and the offset after it, in the first setting only
+      status_reading = 1'b1;
+      fork
+        status_reader();
+        begin
+          int reads = status_reads;
+          while (status_reads < reads + 2)
+            @(negedge clk);
+          if (s == 0)
+            status_search(boundary);
+          if (boundary >= 0 && boundary < 63)
+            for (int kind = 0; kind < 2; kind++) begin
+              for (int tries = 0; tries < STATUS_TRIES && !status_new[kind][s][boundary]; tries++)
+                status_probe(kind, boundary);
+              for (int tries = 0; tries < STATUS_TRIES && s == 0 && !status_old[kind][s][boundary + 1]; tries++)
+                status_probe(kind, boundary + 1);
+            end
+          status_reading = 1'b0;
+        end
+      join
+    end
+
+    $display("SLOT_STATUS read %0d times in %0d cycles: %0d reads across counted superframe starts, %0d across ones made by slot_sync, sampled %0d cycles after reg_req of %0d to reg_ack",
+             status_reads, tb_cycle - began, status_across[START_COUNTED], status_across[START_SYNC], boundary,
+             status_width);
+    for (int kind = 0; kind < 2; kind++) begin
+      if (boundary < 0 || boundary >= 63 || !status_old[kind][0][boundary + 1])
+        bench_error($sformatf("no read showed where a %s superframe start is sampled", start_name[kind]));
+      for (int s = 0; s < STATUS_SETTINGS; s++)
+        if (boundary < 0 || boundary >= 63 || !status_new[kind][s][boundary])
+          bench_error($sformatf("no read met a %s superframe start in its sampling cycle with %0d-cycle slots, %0d to a superframe",
+                                start_name[kind], status_lengths[s], status_frames[s]));
+    end
+  endtask
 
   // ------------------------------------------------------------------
