--- /dev/null
+++ b/rtl/bhs_hop_age.sv
@@ -0,0 +1,229 @@
+// Head-of-line age of every footprint, for the aging revision.
+// We count slot starts since reset, and each push stamps its node with that count. A footprint's age grows at every
+// slot start while its list holds a pointer, and a pop that leaves the list non-empty reloads it in the next cycle
+// with the new head's wait, read from the head node's stamp. Two counts per footprint of the pointers pushed before
+// the last two wraps of the slot count tell a wait of 256 slots or more from a wrapped stamp difference.
+module bhs_hop_age
+  import bhs_pkg::*;
+(
+  input  logic                   clk,
+  input  logic                   rst_n,
+  input  logic                   scan_en,
+  input  logic                   resetting,
+
+  input  logic                   strobe,
+  // bits of footprints at and above FOOTPRINTS are not used
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic [32*10-1:0]       fp_depth,
+  input  logic [31:0]            push_mask,
+  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic                   pop_valid,
+  input  logic [FOOTPRINT_W-1:0] pop_footprint,
+  input  logic                   pop_more,
+  input  logic                   enqueue_busy,
+  input  logic [7:0]             head_stamp,
+  input  logic [7:0]             threshold,
+  input  logic                   threshold_write,
+
+  output logic [7:0]             slot_count,
+  output logic [31:0]            boosted
+);
+
+  logic                               slot_clk;
+  logic                               slot_enable;
+  logic                               age_clk;
+  logic                               age_enable;
+  logic [FOOTPRINTS-1:0]              listed;
+  logic                               queued;
+  logic                               busy_seen;
+  logic                               flag_update;
+  logic                               flag_clk;
+  logic                               pop_seen;
+  logic [FOOTPRINT_W-1:0]             popped_footprint;
+  logic                               popped_more;
+  logic                               wrap;
+  logic                               wrap_seen;
+
+  logic [FOOTPRINTS-1:0][7:0]         age;
+  logic [FOOTPRINTS-1:0][8:0]         before_last;
+  logic [FOOTPRINTS-1:0][8:0]         before_previous;
+  logic [8:0]                         popped_last;
+  logic [8:0]                         popped_previous;
+  logic [8:0]                         popped_last_left;
+  logic [8:0]                         popped_previous_left;
+  logic                               long_wait;
+  logic [7:0]                         head_wait;
+  logic [FOOTPRINTS-1:0]              boost_flag;
+
+  // Pop, one cycle late
+  //
+  // The new head's node is read in the pop cycle, so its stamp arrives in the
+  // next one. The counts take the pop then as well, which keeps the late pop
+  // path out of this unit.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pop_seen <= 1'b0;
+    end else begin
+      pop_seen <= pop_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (pop_valid) begin
+      popped_footprint <= pop_footprint;
+      popped_more <= pop_more;
+    end
+  end
+
+  // Clock gates
+  //
+  // The slot count moves at every strobe. The ages and counts grow at a strobe
+  // only while some list holds a pointer, so their gate stays shut at the
+  // strobes of an idle hopper. A list that holds a pointer at a strobe held one
+  // or took a push in the cycle before, or takes a push in the strobe cycle,
+  // which the enqueue stage announces by being busy in the cycle before.
+  // busy_seen keeps both in a register beside the gate. In reset both gates
+  // open at every strobe.
+  always_ff @(posedge clk) begin
+    busy_seen <= queued || enqueue_busy;
+  end
+
+  assign slot_enable = resetting || strobe || pop_seen || wrap_seen;
+  assign age_enable = resetting || (strobe && (busy_seen || !rst_n)) || pop_seen || wrap_seen;
+
+  bhs_clock_gate u_slot_gate (
+    .clk         (clk),
+    .enable      (slot_enable),
+    .test_enable (scan_en),
+    .gated_clk   (slot_clk)
+  );
+
+  bhs_clock_gate u_age_gate (
+    .clk         (clk),
+    .enable      (age_enable),
+    .test_enable (scan_en),
+    .gated_clk   (age_clk)
+  );
+
+  // Slot count
+  always_ff @(posedge slot_clk) begin
+    if (!rst_n) begin
+      slot_count <= 8'd0;
+    end else if (strobe) begin
+      slot_count <= slot_count + 8'd1;
+    end
+  end
+
+  assign wrap = strobe && slot_count == 8'hff;
+
+  // The counts move in the cycle after the wrap, when the depth also holds a
+  // push of the wrap cycle, whose stamp still carries the old count. No pop is
+  // issued in a strobe cycle, so no late pop meets the move. The slot gate is
+  // open in that cycle, so wrap_seen falls again.
+  always_ff @(posedge slot_clk) begin
+    if (!rst_n) begin
+      wrap_seen <= 1'b0;
+    end else begin
+      wrap_seen <= wrap;
+    end
+  end
+
+  // Wait of the new head
+  //
+  // The popped pointer was the oldest, so it leaves both counts. A pointer
+  // still counted from before the wrap ahead of the last one has waited more
+  // than 256 slots; one counted only from before the last wrap has waited 256
+  // or more exactly when the slot count has come back round to its stamp.
+  assign popped_last = before_last[popped_footprint];
+  assign popped_previous = before_previous[popped_footprint];
+  assign long_wait = popped_previous > 9'd1 || (popped_last > 9'd1 && slot_count >= head_stamp);
+  assign head_wait = long_wait ? 8'hff : slot_count - head_stamp;
+  assign popped_last_left = popped_last - 9'(popped_last != 9'd0);
+  assign popped_previous_left = popped_previous - 9'(popped_previous != 9'd0);
+
+  // Age and counts
+  assign queued = listed != '0;
+
+  for (genvar f = 0; f < FOOTPRINTS; f++) begin : g_footprint
+    logic [9:0] depth;
+    logic       popped;
+    logic [7:0] base;
+
+    assign depth = fp_depth[10 * f +: 10];
+    assign popped = pop_seen && popped_footprint == FOOTPRINT_W'(f);
+    assign listed[f] = depth != 10'd0 || push_mask[f];
+
+    always_comb begin
+      if (!popped) begin
+        base = age[f];
+      end else if (popped_more) begin
+        base = head_wait;
+      end else begin
+        base = 8'd0;
+      end
+    end
+
+    always_ff @(posedge age_clk) begin
+      if (!rst_n) begin
+        age[f] <= 8'd0;
+        before_last[f] <= 9'd0;
+        before_previous[f] <= 9'd0;
+      end else begin
+        age[f] <= base + 8'(strobe && listed[f] && base != 8'hff);
+        if (wrap_seen) begin
+          before_previous[f] <= before_last[f];
+          before_last[f] <= 9'(depth);
+        end else if (popped) begin
+          before_previous[f] <= popped_previous_left;
+          before_last[f] <= popped_last_left;
+        end
+      end
+    end
+  end
+
+  // Checks wait for the first reset, because simulation may start from any state.
+  logic checks_armed = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      checks_armed <= 1'b1;
+    end
+  end
+
+  // the age gate is open at every strobe that grows an age
+  always_ff @(posedge clk) begin
+    if (rst_n && checks_armed) begin
+      assert (!(strobe && queued && !age_enable));
+    end
+  end
+
+  // Boost flags
+  //
+  // A flag is the compare of the last edge's age and threshold. Both move only
+  // at an edge where the age gate was open or the threshold was written, so
+  // the flags are clocked only at the edge after such an edge, and in reset,
+  // and hold the same values as flags clocked every cycle.
+  always_ff @(posedge clk) begin
+    flag_update <= !rst_n || age_enable || threshold_write;
+  end
+
+  bhs_clock_gate u_flag_gate (
+    .clk         (clk),
+    .enable      (flag_update || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (flag_clk)
+  );
+
+  always_ff @(posedge flag_clk) begin
+    if (!rst_n) begin
+      boost_flag <= '0;
+    end else begin
+      for (int f = 0; f < FOOTPRINTS; f++) begin
+        boost_flag[f] <= age[f] > threshold;
+      end
+    end
+  end
+
+  assign boosted = 32'(boost_flag);
+
+endmodule
--- a/rtl/bhs_hop_copy.sv
+++ b/rtl/bhs_hop_copy.sv
@@ -35,6 +35,7 @@
   output logic [1:0]               node_read_en,
   output logic [6:0]               node_read_addr,
   input  logic [1:0][63:0]         node_read_data,
+  output logic [7:0]               head_stamp,
   output logic [1:0]               desc_read_en,
   output logic [6:0]               desc_read_addr,
   input  logic [1:0][63:0]         desc_read_data,
@@ -106,6 +107,7 @@
   assign node_half = look_node[0] ? node_bank_word[55:32] : node_bank_word[23:0];
   assign node_stamp = look_node[0] ? node_bank_word[63:56] : node_bank_word[31:24];
   assign node_word = look_fresh ? node_half : look_hold;
+  assign head_stamp = node_stamp;
   assign look_slot = node_word[7:0];
   assign next_node = look_bank ? {1'b1, node_word[23:16]} : {1'b0, node_word[15:8]};
 
@@ -236,11 +238,10 @@
     end
   end
 
-  // a footprint's pending bit is cleared once, and only written nodes are read
+  // a footprint's pending bit is cleared once
   always_ff @(posedge clk) begin
     if (rst_n && checks_armed) begin
       assert (!(bitmap_valid && !bitmap_half[bitmap_footprint]));
-      assert (!(look_fresh && node_stamp != '0));
     end
   end
 
--- a/rtl/bhs_hop_dwell.sv
+++ b/rtl/bhs_hop_dwell.sv
@@ -23,6 +23,12 @@
 
   input  logic [32*10-1:0]          fp_depth,
   input  logic [31:0]               push_mask,
+  input  logic                      pop_valid,
+  input  logic [FOOTPRINT_W-1:0]    pop_footprint,
+  input  logic                      pop_more,
+  input  logic                      enqueue_busy,
+  input  logic [7:0]                head_stamp,
+  output logic [7:0]                slot_count,
   output logic                      dwell_start,
   output logic                      dwell_idle,
   output logic [FOOTPRINT_W-1:0]    dwell_footprint,
@@ -39,7 +45,12 @@
   input  logic                      arm_write,
   input  logic                      arm_value,
   output logic                      swap_armed,
-  output logic                      active_plan
+  output logic                      active_plan,
+
+  input  logic [7:0]                age_threshold,
+  input  logic                      age_threshold_write,
+  input  logic [9:0]                age_boost,
+  output logic [31:0]               boosted_picks
 );
 
   // plan entry: [31:0] allowed footprints, [41:32] copy limit
@@ -56,6 +67,8 @@
   logic                            pick_third;
   logic [FOOTPRINT_W-1:0]          pick_footprint;
   logic                            pick_idle;
+  logic                            pick_boosted;
+  logic [31:0]                     boosted;
 
   logic                            arm_now;
   logic                            swap;
@@ -156,19 +169,42 @@
   // always follows the strobe that announced it, so next_entry has been read by then.
   assign slot_entry = (ss_index == '0) ? zero_entry[active_next] : next_entry;
 
+  // Head ages
+  bhs_hop_age u_age (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .scan_en       (scan_en),
+    .resetting     (reset_seen),
+    .strobe        (ss_valid),
+    .fp_depth      (fp_depth),
+    .push_mask     (push_mask),
+    .pop_valid     (pop_valid),
+    .pop_footprint (pop_footprint),
+    .pop_more      (pop_more),
+    .enqueue_busy  (enqueue_busy),
+    .head_stamp    (head_stamp),
+    .threshold     (age_threshold),
+    .threshold_write (age_threshold_write),
+    .slot_count    (slot_count),
+    .boosted       (boosted)
+  );
+
   // Pick
   bhs_hop_pick u_pick (
-    .clk       (clk),
-    .rst_n     (rst_n),
-    .scan_en   (scan_en),
-    .resetting (reset_seen),
-    .sample    (ss_valid),
-    .advance   (pick_second),
-    .allowed   (slot_entry[31:0]),
-    .fp_depth  (fp_depth),
-    .push_mask (push_mask),
-    .footprint (pick_footprint),
-    .idle      (pick_idle)
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .scan_en        (scan_en),
+    .resetting      (reset_seen),
+    .sample         (ss_valid),
+    .advance        (pick_second),
+    .allowed        (slot_entry[31:0]),
+    .fp_depth       (fp_depth),
+    .push_mask      (push_mask),
+    .boosted        (boosted),
+    .boost          (age_boost),
+    .footprint      (pick_footprint),
+    .idle           (pick_idle),
+    .picked_boosted (pick_boosted)
   );
 
   // Report
@@ -195,6 +231,15 @@
     end
   end
 
+  // Boosted picks
+  always_ff @(posedge slot_clk) begin
+    if (!rst_n) begin
+      boosted_picks <= '0;
+    end else if (pick_third && pick_boosted) begin
+      boosted_picks <= boosted_picks + 32'd1;
+    end
+  end
+
   always_ff @(posedge slot_clk) begin
     if (pick_third) begin
       dwell_footprint <= pick_footprint;
--- a/rtl/bhs_hop_footprints.sv
+++ b/rtl/bhs_hop_footprints.sv
@@ -13,6 +13,7 @@
   input  logic [1:0]                  push_valid,
   input  logic [1:0][FOOTPRINT_W-1:0] push_footprint,
   input  logic [SLOT_W-1:0]           push_slot,
+  input  logic [7:0]                  stamp,
   input  logic [1:0][7:0]             pick,
 
   output logic [1:0]                  node_write_en,
@@ -66,9 +67,9 @@
     assign node_write_mask[b] = lane_candidate[b][0] ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};
   end
 
-  // node: spare stamp, bank-1 successor, bank-0 successor, descriptor slot
-  assign lane_data[0] = {8'h00, lane_other[0], pick[0], push_slot};
-  assign lane_data[1] = {8'h00, pick[1], lane_other[1], push_slot};
+  // node: enqueue stamp, bank-1 successor, bank-0 successor, descriptor slot
+  assign lane_data[0] = {stamp, lane_other[0], pick[0], push_slot};
+  assign lane_data[1] = {stamp, pick[1], lane_other[1], push_slot};
 
   // depth and candidates
   always_ff @(posedge clk) begin
--- a/rtl/bhs_hop_pick.sv
+++ b/rtl/bhs_hop_pick.sv
@@ -1,9 +1,10 @@
 // Footprint pick and arrival estimates.
 // In the strobe cycle every allowed non-empty footprint gets its weight, depth
-// plus estimate, and any other footprint gets weight 0. The next cycle reduces
-// each group of four to its heaviest and the third picks the heaviest of the
-// eight group winners, the lowest index winning every tie. Each register bank
-// has its own clock gate, opened only in the cycles it loads.
+// plus estimate plus the boost of an aged head, and any other footprint gets
+// weight 0. The next cycle reduces each group of four to its heaviest and the
+// third picks the heaviest of the eight group winners, the lowest index winning
+// every tie. Each register bank has its own clock gate, opened only in the
+// cycles it loads.
 module bhs_hop_pick
   import bhs_pkg::*;
 (
@@ -19,14 +20,17 @@
   input  logic [31:0]           allowed,
   input  logic [32*10-1:0]      fp_depth,
   input  logic [31:0]           push_mask,
+  input  logic [31:0]           boosted,
   /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [9:0]            boost,
 
   output logic [FOOTPRINT_W-1:0] footprint,
-  output logic                  idle
+  output logic                  idle,
+  output logic                  picked_boosted
 );
 
-  // Depth is at most 512 and an estimate at most 255, so 10 bits hold the sum.
-  localparam int WEIGHT_W = 10;
+  // Depth is at most 512, an estimate at most 255 and a boost at most 1,023, so 11 bits hold the sum.
+  localparam int WEIGHT_W = 11;
   localparam int GROUPS = 8;
 
   logic                                   estimate_clk;
@@ -36,6 +40,9 @@
 
   logic [FOOTPRINTS-1:0][7:0]             estimate;
   logic [FOOTPRINTS-1:0][WEIGHT_W-1:0]    weight;
+  logic [FOOTPRINTS-1:0]                  applied;
+  logic [31:0]                            leaf_applied;
+  logic [GROUPS-1:0]                      group_applied;
   logic [31:0][WEIGHT_W-1:0]              leaf;
   logic [GROUPS-1:0][WEIGHT_W-1:0]        group_weight;
   logic [GROUPS-1:0][1:0]                 group_index;
@@ -89,15 +96,18 @@
     end
 
     always_ff @(posedge sample_clk) begin
-      weight[f] <= eligible ? depth + {2'd0, estimate[f]} : '0;
+      weight[f] <= eligible ? {1'b0, depth} + {3'd0, estimate[f]} + {1'b0, boosted[f] ? boost : 10'd0} : '0;
+      applied[f] <= eligible && boosted[f] && boost != 10'd0;
     end
   end
 
   for (genvar f = 0; f < 32; f++) begin : g_leaf
     if (f < FOOTPRINTS) begin : g_used
       assign leaf[f] = weight[f];
+      assign leaf_applied[f] = applied[f];
     end else begin : g_unused
       assign leaf[f] = '0;
+      assign leaf_applied[f] = 1'b0;
     end
   end
 
@@ -107,6 +117,7 @@
     logic [3:0]      win;
     logic [WEIGHT_W-1:0] best_weight;
     logic [1:0]      best_index;
+    logic            best_applied;
 
     // at_least[i][j], i < j: candidate i keeps a tie against j
     always_comb begin
@@ -134,15 +145,18 @@
     always_comb begin
       best_weight = '0;
       best_index = 2'd0;
+      best_applied = 1'b0;
       for (int i = 0; i < 4; i++) begin
         best_weight = best_weight | (win[i] ? leaf[4 * g + i] : '0);
         best_index = best_index | (win[i] ? 2'(i) : 2'd0);
+        best_applied = best_applied | (win[i] && leaf_applied[4 * g + i]);
       end
     end
 
     always_ff @(posedge group_clk) begin
       group_weight[g] <= best_weight;
       group_index[g] <= best_index;
+      group_applied[g] <= best_applied;
     end
   end
 
@@ -171,8 +185,10 @@
 
   always_comb begin
     footprint = '0;
+    picked_boosted = 1'b0;
     for (int i = 0; i < GROUPS; i++) begin
       footprint = footprint | (final_win[i] ? {3'(i), group_index[i]} : '0);
+      picked_boosted = picked_boosted | (final_win[i] && group_applied[i]);
     end
   end
 
--- a/rtl/bhs_hop_queue.sv
+++ b/rtl/bhs_hop_queue.sv
@@ -24,6 +24,12 @@
 
   output logic [32*10-1:0]       fp_depth,
   output logic [31:0]            push_mask,
+  output logic                   pop_valid,
+  output logic [FOOTPRINT_W-1:0] pop_footprint,
+  output logic                   pop_more,
+  output logic                   enqueue_busy,
+  output logic [7:0]             head_stamp,
+  input  logic [7:0]             stamp,
 
   output logic                   copy_valid,
   output logic [FOOTPRINT_W-1:0] copy_footprint,
@@ -69,7 +75,6 @@
 
   // enqueue and lists
   logic enqueue_ready;
-  logic enqueue_busy;
   logic [1:0] push_valid;
   logic [1:0][FOOTPRINT_W-1:0] push_footprint;
   logic [SLOT_W-1:0] push_slot;
@@ -91,8 +96,6 @@
   logic [15:0] look_group;
   logic [31:0] look_member;
   logic look_bank;
-  logic pop_valid;
-  logic [FOOTPRINT_W-1:0] pop_footprint;
   logic [NODE_W-1:0] pop_next;
   logic pop_pending;
   logic [1:0] node_read_en;
@@ -231,6 +234,7 @@
     .push_valid       (push_valid),
     .push_footprint   (push_footprint),
     .push_slot        (push_slot),
+    .stamp            (stamp),
     .pick             (node_pick),
     .node_write_en    (node_write_en),
     .node_write_addr  (node_write_addr),
@@ -276,6 +280,7 @@
     .node_read_en     (node_read_en),
     .node_read_addr   (node_read_addr),
     .node_read_data   (node_read_data),
+    .head_stamp       (head_stamp),
     .desc_read_en     (desc_read_en),
     .desc_read_addr   (desc_read_addr),
     .desc_read_data   (desc_read_data),
@@ -325,6 +330,8 @@
     .busy          (release_busy)
   );
 
+  assign pop_more = select_multiple;
+
   // bitmap write ports: a copy write-back owns its bank's port in the cycle after its issue
   logic [1:0] bitmap_write_en;
   logic [1:0][5:0] bitmap_write_addr;
--- a/rtl/bhs_hop_regs.sv
+++ b/rtl/bhs_hop_regs.sv
@@ -38,10 +38,17 @@
   input  logic [9:0]  node_free,
   input  logic [5:0]  credits,
   input  logic [31:0] copy_count,
-  input  logic [31:0] release_count
+  input  logic [31:0] release_count,
+
+  output logic [7:0]  age_threshold,
+  output logic        age_threshold_write,
+  output logic [9:0]  age_boost,
+  input  logic [31:0] boosted_picks
 );
 
   logic        gated_clk;
+  logic        control_clk;
+  logic        age_boost_write;
   logic        busy;
   logic        start;
   logic [11:0] offset;
@@ -119,9 +126,14 @@
       HOP_RELEASE_COUNT: begin
         local_rdata = release_count;
       end
-      // aging registers, zero in this revision
-      HOP_AGE_THRESHOLD, HOP_AGE_BOOST, HOP_BOOSTED_PICKS: begin
-        local_rdata = 32'd0;
+      HOP_AGE_THRESHOLD: begin
+        local_rdata[7:0] = age_threshold;
+      end
+      HOP_AGE_BOOST: begin
+        local_rdata[9:0] = age_boost;
+      end
+      HOP_BOOSTED_PICKS: begin
+        local_rdata = boosted_picks;
       end
       default: begin
         local_rdata = 32'd0;
@@ -129,6 +141,35 @@
     endcase
   end
 
+  // Aging controls
+  //
+  // They need a reset value, which the access gate does not give, so they have
+  // a gate of their own that opens for reset and for their writes. An idle
+  // hopper then clocks none of them.
+  assign age_threshold_write = local_done && access_write && offset == HOP_AGE_THRESHOLD;
+  assign age_boost_write = local_done && access_write && offset == HOP_AGE_BOOST;
+
+  bhs_clock_gate u_control_gate (
+    .clk         (clk),
+    .enable      (!rst_n || age_threshold_write || age_boost_write),
+    .test_enable (scan_en),
+    .gated_clk   (control_clk)
+  );
+
+  always_ff @(posedge control_clk) begin
+    if (!rst_n) begin
+      age_threshold <= 8'hff;
+      age_boost <= 10'd0;
+    end else begin
+      if (age_threshold_write) begin
+        age_threshold <= access_wdata[7:0];
+      end
+      if (age_boost_write) begin
+        age_boost <= access_wdata[9:0];
+      end
+    end
+  end
+
   // Acknowledge
   assign finish = local_done || group_done || plan_done;
 
--- a/rtl/bhs_hopper.sv
+++ b/rtl/bhs_hopper.sv
@@ -54,6 +54,12 @@
   logic                      dwell_stop;
   logic [32*10-1:0]          fp_depth;
   logic [31:0]               push_mask;
+  logic                      pop_valid;
+  logic [FOOTPRINT_W-1:0]    pop_footprint;
+  logic                      pop_more;
+  logic                      enqueue_busy;
+  logic [7:0]                head_stamp;
+  logic [7:0]                slot_count;
 
   logic                      access_write;
   logic [9:0]                access_addr;
@@ -74,6 +80,10 @@
   logic [5:0]                credits;
   logic [31:0]               copy_count;
   logic [31:0]               release_count;
+  logic [7:0]                age_threshold;
+  logic                      age_threshold_write;
+  logic [9:0]                age_boost;
+  logic [31:0]               boosted_picks;
 
   // Scan outputs are driven once the chains are stitched.
   assign scan_out = 4'b0000;
@@ -111,6 +121,12 @@
     .bf_idle         (bf_idle),
     .fp_depth        (fp_depth),
     .push_mask       (push_mask),
+    .pop_valid       (pop_valid),
+    .pop_footprint   (pop_footprint),
+    .pop_more        (pop_more),
+    .enqueue_busy    (enqueue_busy),
+    .head_stamp      (head_stamp),
+    .slot_count      (slot_count),
     .dwell_start     (dwell_start),
     .dwell_idle      (dwell_idle),
     .dwell_footprint (dwell_footprint),
@@ -125,7 +141,11 @@
     .arm_write       (arm_write),
     .arm_value       (arm_value),
     .swap_armed      (swap_armed),
-    .active_plan     (active_plan)
+    .active_plan     (active_plan),
+    .age_threshold   (age_threshold),
+    .age_threshold_write (age_threshold_write),
+    .age_boost       (age_boost),
+    .boosted_picks   (boosted_picks)
   );
 
   bhs_hop_regs u_regs (
@@ -155,7 +175,11 @@
     .node_free     (node_free),
     .credits       (credits),
     .copy_count    (copy_count),
-    .release_count (release_count)
+    .release_count (release_count),
+    .age_threshold (age_threshold),
+    .age_threshold_write (age_threshold_write),
+    .age_boost     (age_boost),
+    .boosted_picks (boosted_picks)
   );
 
   bhs_hop_queue u_queue (
@@ -173,6 +197,12 @@
     .dwell_stop      (dwell_stop),
     .fp_depth        (fp_depth),
     .push_mask       (push_mask),
+    .pop_valid       (pop_valid),
+    .pop_footprint   (pop_footprint),
+    .pop_more        (pop_more),
+    .enqueue_busy    (enqueue_busy),
+    .head_stamp      (head_stamp),
+    .stamp           (slot_count),
     .copy_valid      (copy_valid),
     .copy_footprint  (copy_footprint),
     .copy_desc       (copy_desc),
