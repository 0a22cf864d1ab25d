--- a/tb/bhs_model.sv
+++ b/tb/bhs_model.sv
@@ -209,6 +209,17 @@
   longint      last_frame_start;
   longint      last_sync;
 
+  // SYNC_SLIP. After a clear that a slip overlapped, the flag may hold either
+  // value until a read shows which.
+  bit          sync_slip;
+  bit          slip_either;
+  longint      last_slip;
+  longint      req_rise;
+  longint      ack_rise;
+  bit          req_high;
+  bit          ack_high;
+  bit          hist_slip_either [HISTORY];
+
   // slot samples for the pick check
   longint sample_start [SAMPLE_RING];
   bit     sample_used [SAMPLE_RING];
@@ -349,6 +360,11 @@
         hist_plan_ctrl[h][i] = '0;
       end
     end
+    sync_slip = 1'b0;
+    slip_either = 1'b0;
+    last_slip = -1000;
+    for (int i = 0; i < HISTORY; i++)
+      hist_slip_either[i] = 1'b0;
   endfunction
 
   initial begin
@@ -666,7 +682,19 @@
   // slots, samples and reports
 
   function automatic logic [31:0] slot_status();
-    return {16'(superframes), 9'd0, 7'(slot_index)};
+    return {16'(superframes), 7'd0, sync_slip, 1'b0, 7'(slot_index)};
+  endfunction
+
+  // A slip in the cycle of the clearing write wins. That cycle lies somewhere
+  // between the rise of reg_req and the rise of reg_ack, so a slip in that
+  // interval leaves either value, and one after it leaves the flag set.
+  function automatic void clear_slip();
+    slip_either = 1'b0;
+    sync_slip = 1'b0;
+    if (last_slip >= ack_rise)
+      sync_slip = 1'b1;
+    else if (last_slip >= req_rise)
+      slip_either = 1'b1;
   endfunction
 
   function automatic logic [31:0] plan_ctrl_value(input int h);
@@ -1066,6 +1094,13 @@
       if (slot_enable && slot_sync === 1'b1) begin
         if (cycle - last_slot_start < MIN_SLOT - 1)
           bench_fault("slot_sync within the first 15 cycles of a slot");
+
+        // a slip, unless it is the first since enabling or meets a counted start of slot 0
+        if (slot_running && !(next_start == cycle + 1 && next_index == 0 && !restart_pending)) begin
+          sync_slip = 1'b1;
+          slip_either = 1'b0;
+          last_slip = cycle;
+        end
         restart_pending = 1'b1;
         slot_running = 1'b1;
         next_start = cycle + 1;
@@ -1078,10 +1113,19 @@
       open_dwell_next = -1;
     end
 
+    // cycles in which reg_req and reg_ack rose, which bound a clear of SYNC_SLIP
+    if (reg_req === 1'b1 && !req_high)
+      req_rise = cycle;
+    if (reg_ack === 1'b1 && !ack_high)
+      ack_rise = cycle;
+    req_high = reg_req === 1'b1;
+    ack_high = reg_ack === 1'b1;
+
     // history for register reads
     hist_accepted[slot(cycle)] = accepted_total;
     hist_tokens[slot(cycle)] = tokens_total;
     hist_status[slot(cycle)] = slot_status();
+    hist_slip_either[slot(cycle)] = slip_either;
     for (int h = 0; h < HOPPERS; h++) begin
       hist_pulses[h][slot(cycle)] = credit_pulses[h];
       hist_copies[h][slot(cycle)] = hopper_copies[h];
@@ -1125,7 +1169,12 @@
     int offset = int'(access_addr[11:0]);
     if (space == 8) begin
       case (offset)
-        12'h004: for (longint u = t - 2; u <= t + 2; u++) add_value(hist_status[slot(u)]);
+        12'h004:
+          for (longint u = t - 2; u <= t + 2; u++) begin
+            add_value(hist_status[slot(u)]);
+            if (hist_slip_either[slot(u)])
+              add_value(hist_status[slot(u)] | 32'h100);
+          end
         12'h005: widen(hist_accepted[slot(t - 4)], hist_accepted[slot(t + 2)]);
         12'h006: widen(hist_tokens[slot(t - 4)], hist_tokens[slot(t + 2)]);
         default: ;
@@ -1167,6 +1216,10 @@
           found = 1'b1;
       if (!found)
         mismatch($sformatf("read of %h returned %h, held values include %h", access_addr, access_rdata, access_values[0]));
+      else if (access_addr == 16'h8004 && slip_either) begin
+        sync_slip = access_rdata[8];
+        slip_either = 1'b0;
+      end
     end
     else if (longint'(access_rdata) < access_low || longint'(access_rdata) > access_high)
       mismatch($sformatf("read of %h returned %0d, expected %0d to %0d", access_addr, access_rdata, access_low, access_high));
@@ -1225,7 +1278,7 @@
     int space = int'(addr[15:12]);
     int offset = int'(addr[11:0]);
     if (space == 8) begin
-      if (interrupted && offset >= 1 && offset <= 3) begin
+      if (interrupted && ((offset >= 1 && offset <= 3) || (offset == 4 && data[8]))) begin
         bench_fault("register-port reset during a slot register write");
         return;
       end
@@ -1243,6 +1296,7 @@
         end
         12'h002: slot_cycles = (data[15:0] < 16) ? 16 : int'(data[15:0]);
         12'h003: superframe_slots = (data[7:0] == 0 || data[7:0] > 128) ? 128 : int'(data[7:0]);
+        12'h004: if (data[8]) clear_slip();
         default: ;
       endcase
       return;
