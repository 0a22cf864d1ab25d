--- a/tb/bhs_model.sv
+++ b/tb/bhs_model.sv
@@ -151,6 +151,20 @@
   int accepted_late [HOPPERS][32];
   logic [31:0] mask_delay [HOPPERS][32];
 
+  // head ages: the controls, the slot starts since reset and the boosted picks
+  int     age_threshold [HOPPERS];
+  int     age_boost [HOPPERS];
+  bit     age_writing [HOPPERS];
+  int     age_written [HOPPERS];
+  bit     age_writes_boost [HOPPERS];
+  longint start_cycle [512];
+  int     starts_total;
+  longint rec_late [MAX_DESC][HOPPERS];
+  int     boosted_low [HOPPERS];
+  int     boosted_high [HOPPERS];
+  int     hist_boosted_low [HOPPERS][HISTORY];
+  int     hist_boosted_high [HOPPERS][HISTORY];
+
   // per hopper counters since the core left reset
   int credit_pulses [HOPPERS];
   int hopper_copies [HOPPERS];
@@ -220,6 +234,8 @@
   int     sample_high [SAMPLE_RING][HOPPERS][32];
   int     sample_est_low [SAMPLE_RING][HOPPERS][32];
   int     sample_est_high [SAMPLE_RING][HOPPERS][32];
+  int     sample_boost_low [SAMPLE_RING][HOPPERS][32];
+  int     sample_boost_high [SAMPLE_RING][HOPPERS][32];
   bit     sample_backlog [SAMPLE_RING][HOPPERS];
   bit     sample_idle [SAMPLE_RING][HOPPERS];
   int     sample_footprint [SAMPLE_RING][HOPPERS];
@@ -333,6 +349,18 @@
     next_index = 0;
     slot_index = 0;
     superframes = 0;
+    starts_total = 0;
+    for (int h = 0; h < HOPPERS; h++) begin
+      age_threshold[h] = 255;
+      age_boost[h] = 0;
+      age_writing[h] = 1'b0;
+      boosted_low[h] = 0;
+      boosted_high[h] = 0;
+      for (int i = 0; i < HISTORY; i++) begin
+        hist_boosted_low[h][i] = 0;
+        hist_boosted_high[h][i] = 0;
+      end
+    end
     for (int i = 0; i < HISTORY; i++) begin
       hist_accepted[i] = 0;
       hist_tokens[i] = 0;
@@ -429,6 +457,7 @@
       while (pend_read[h] != pend_write[h] && pend_late[h][pend_read[h] % PENDING_DEPTH] < cycle) begin
         int index = pend_read[h] % PENDING_DEPTH;
         logic [31:0] mask = rec_mask[pend_record[h][index]][h];
+        rec_late[pend_record[h][index]][h] = pend_late[h][index];
         for (int f = 0; f < 32; f++) begin
           if (mask[f]) begin
             pushed[h][f]++;
@@ -488,6 +517,7 @@
         bench_fault($sformatf("descriptor of group %0d while hopper %0d changes it", group, h));
       rec_mask[record][h] = mask;
       rec_left[record][h] = mask;
+      rec_late[record][h] = NEVER;
       if (mask != '0) begin
         longint late;
         int index;
@@ -737,6 +767,68 @@
         estimate_high[h][f] = high >> 1;
       end
     end
+    sample_boost(ring);
+  endfunction
+
+  // slot starts logged since the cycle given, up to 256
+  function automatic int starts_since(input longint at);
+    int count = 0;
+    for (int i = starts_total - 1; i >= 0 && count < 256 && start_cycle[i % 512] >= at; i--)
+      count++;
+    return count;
+  endfunction
+
+  // The pick sees the boost flag of the cycle before its sample, from the age
+  // left by pops up to S - 2, whose copies the model has seen by now. A head's
+  // age is its wait in slot starts from its push, up to 255. During a write of
+  // AGE_THRESHOLD or AGE_BOOST either value may apply.
+  function automatic void sample_boost(input int ring);
+    for (int h = 0; h < HOPPERS; h++) begin
+      int threshold_low = age_threshold[h];
+      int threshold_high = age_threshold[h];
+      int boost_low = age_boost[h];
+      int boost_high = age_boost[h];
+      if (age_writing[h] && age_writes_boost[h]) begin
+        boost_low = (age_written[h] < boost_low) ? age_written[h] : boost_low;
+        boost_high = (age_written[h] > boost_high) ? age_written[h] : boost_high;
+      end
+      else if (age_writing[h]) begin
+        threshold_low = (age_written[h] < threshold_low) ? age_written[h] : threshold_low;
+        threshold_high = (age_written[h] > threshold_high) ? age_written[h] : threshold_high;
+      end
+      for (int f = 0; f < 32; f++) begin
+        sample_boost_low[ring][h][f] = 0;
+        sample_boost_high[ring][h][f] = 0;
+        if (f < FOOTPRINTS && boost_high > 0 && threshold_low < 255 && queued_depth(h, f) > 0) begin
+          int head = list_record[h][f][list_read[h][f] % LIST_DEPTH];
+          int age_high = starts_since(rec_accept[head] + PUSH_EARLIEST);
+          int age_low = (rec_late[head][h] == NEVER) ? 0 : starts_since(rec_late[head][h]);
+          if (age_high > 255)
+            age_high = 255;
+          if (age_low > 255)
+            age_low = 255;
+          if (age_high > threshold_low)
+            sample_boost_high[ring][h][f] = boost_high;
+          if (age_low > threshold_high)
+            sample_boost_low[ring][h][f] = boost_low;
+        end
+      end
+    end
+    start_cycle[starts_total % 512] = cycle;
+    starts_total++;
+  endfunction
+
+  // BOOSTED_PICKS counts a report whose footprint had a non-zero boost
+  function automatic void count_boosted(input int ring);
+    for (int h = 0; h < HOPPERS; h++) begin
+      int f = sample_footprint[ring][h];
+      if (sample_idle[ring][h] || f >= FOOTPRINTS)
+        continue;
+      if (sample_boost_low[ring][h][f] > 0)
+        boosted_low[h]++;
+      if (sample_boost_high[ring][h][f] > 0)
+        boosted_high[h]++;
+    end
   endfunction
 
   // copies seen up to S + 3 were popped up to S, so depth is exact in pops
@@ -788,7 +880,8 @@
       end
       for (int f = 0; f < FOOTPRINTS; f++)
         if (allowed[f] && (sample_low[ring][h][f] != sample_high[ring][h][f]
-                           || sample_est_low[ring][h][f] != sample_est_high[ring][h][f]))
+                           || sample_est_low[ring][h][f] != sample_est_high[ring][h][f]
+                           || sample_boost_low[ring][h][f] != sample_boost_high[ring][h][f]))
           exact = 1'b0;
       if (exact)
         exact_picks++;
@@ -808,8 +901,9 @@
         continue;
       end
       for (int g = 0; g < FOOTPRINTS; g++) begin
-        int weight_picked = sample_high[ring][h][picked] + sample_est_high[ring][h][picked];
-        int weight_other = sample_low[ring][h][g] + sample_est_low[ring][h][g];
+        int weight_picked = sample_high[ring][h][picked] + sample_est_high[ring][h][picked]
+                            + sample_boost_high[ring][h][picked];
+        int weight_other = sample_low[ring][h][g] + sample_est_low[ring][h][g] + sample_boost_low[ring][h][g];
         if (g == picked || !allowed[g] || sample_low[ring][h][g] <= 0)
           continue;
         if (exact && weight_other == weight_picked)
@@ -817,8 +911,9 @@
         if (weight_other > weight_picked || (weight_other == weight_picked && g < picked)) begin
           mismatch($sformatf("hopper %0d slot start %0d picked %0d (weight %0d..%0d) over %0d (weight %0d..%0d)",
                              h, start, picked,
-                             sample_low[ring][h][picked] + sample_est_low[ring][h][picked], weight_picked,
-                             g, weight_other, sample_high[ring][h][g] + sample_est_high[ring][h][g]));
+                             sample_low[ring][h][picked] + sample_est_low[ring][h][picked]
+                             + sample_boost_low[ring][h][picked], weight_picked, g, weight_other,
+                             sample_high[ring][h][g] + sample_est_high[ring][h][g] + sample_boost_high[ring][h][g]));
           break;
         end
       end
@@ -1020,6 +1115,7 @@
         if (bf_valid !== 8'hff)
           mismatch($sformatf("bf_valid %b in cycle S+4 of slot start %0d", bf_valid, sample_start[ring_s4]));
         take_report(ring_s4);
+        count_boosted(ring_s4);
       end
       else if (bf_valid !== '0)
         mismatch($sformatf("bf_valid %b with no slot start 4 cycles before", bf_valid));
@@ -1092,6 +1188,8 @@
       hist_pushed[h][slot(cycle)] = hopper_pushed[h];
       hist_released[h][slot(cycle)] = hopper_released[h];
       hist_plan_ctrl[h][slot(cycle)] = plan_ctrl_value(h);
+      hist_boosted_low[h][slot(cycle)] = boosted_low[h];
+      hist_boosted_high[h][slot(cycle)] = boosted_high[h];
     end
     track_access();
 
@@ -1143,6 +1241,7 @@
                        hist_pulses[h][slot(t)] - hist_copies[h][slot(t + 1)]);
         12'h604: widen(hist_copies[h][slot(t - 2)], hist_copies[h][slot(t + 5)]);
         12'h605: widen(hist_released[h][slot(t - 2)], hist_done[h][slot(t + 5)]);
+        12'h608: widen(hist_boosted_low[h][slot(t - 2)], hist_boosted_high[h][slot(t + 5)]);
         default: ;
       endcase
     end
@@ -1214,7 +1313,11 @@
     end
     if (offset >= 12'h600 && offset <= 12'h605)
       return 1'b0;
-    return 1'b1;
+    if (offset == 12'h606)
+      value = 32'(age_threshold[space]);
+    if (offset == 12'h607)
+      value = 32'(age_boost[space]);
+    return offset != 12'h608;
   endfunction
 
   // a write takes effect at some cycle between the request and the acknowledge
@@ -1298,6 +1401,15 @@
         bench_fault("SWAP_ARM written across a superframe start or a register-port reset");
       swap_armed[space] = data[0];
     end
+    if (offset == 12'h606 || offset == 12'h607) begin
+      if (interrupted)
+        bench_fault("aging control written across a register-port reset");
+      if (offset == 12'h606)
+        age_threshold[space] = int'(data[7:0]);
+      else
+        age_boost[space] = int'(data[9:0]);
+      age_writing[space] = 1'b0;
+    end
   endfunction
 
   function automatic void check_fixed_read();
@@ -1379,6 +1491,11 @@
         access_high = -1;
         access_value_count = 0;
         access_tracking = !reg_write && !fixed_value(reg_addr, fixed, fixed_either, fixed_other);
+        if (reg_write && reg_addr[15:12] < HOPPERS && (reg_addr[11:0] == 12'h606 || reg_addr[11:0] == 12'h607)) begin
+          age_writing[reg_addr[14:12]] = 1'b1;
+          age_writes_boost[reg_addr[14:12]] = reg_addr[0];
+          age_written[reg_addr[14:12]] = reg_addr[0] ? int'(reg_wdata[9:0]) : int'(reg_wdata[7:0]);
+        end
         if (reg_write && reg_addr[15:12] < HOPPERS && reg_addr[11:0] < 12'h400) begin
           group_busy[reg_addr[14:12]][reg_addr[9:0]] = 1'b1;
           group_next[reg_addr[14:12]][reg_addr[9:0]] = reg_wdata & FOOTPRINT_MASK;
