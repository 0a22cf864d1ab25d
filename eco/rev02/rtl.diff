--- a/rtl/bhs_pkg.sv
+++ b/rtl/bhs_pkg.sv
@@ -44,7 +44,7 @@
   parameter logic [11:0] TOP_SLOT_STATUS = 12'h004;
   parameter logic [11:0] TOP_DESC_COUNT = 12'h005;
   parameter logic [11:0] TOP_TOKEN_COUNT = 12'h006;
-  parameter logic [31:0] ID_VALUE = 32'h4248_5301;
+  parameter logic [31:0] ID_VALUE = 32'h4248_5302;
   // revision byte of ID, held by tie cells that a metal-only change can swap
   parameter logic [7:0] REVISION = ID_VALUE[7:0];
 
--- a/rtl/bhs_top.sv
+++ b/rtl/bhs_top.sv
@@ -75,6 +75,8 @@
   logic                                     control_write;
   logic                                     cycles_write;
   logic                                     superframe_write;
+  logic                                     status_write;
+  logic                                     sync_slip;
   logic                                     slot_enable;
   logic [15:0]                              slot_cycles;
   logic [7:0]                               superframe_slots;
@@ -156,12 +158,14 @@
     .control_write    (control_write),
     .cycles_write     (cycles_write),
     .superframe_write (superframe_write),
+    .status_write     (status_write),
     .write_data       (top_wdata),
     .slot_enable      (slot_enable),
     .slot_cycles      (slot_cycles),
     .superframe_slots (superframe_slots),
     .slot_index       (slot_index),
     .superframe_count (superframe_count),
+    .sync_slip        (sync_slip),
     .ss_valid         (ss_valid),
     .ss_index         (ss_index),
     .ss_next          (ss_next)
@@ -222,11 +226,13 @@
     .control_write    (control_write),
     .cycles_write     (cycles_write),
     .superframe_write (superframe_write),
+    .status_write     (status_write),
     .slot_enable      (slot_enable),
     .slot_cycles      (slot_cycles),
     .superframe_slots (superframe_slots),
     .slot_index       (slot_index),
     .superframe_count (superframe_count),
+    .sync_slip        (sync_slip),
     .desc_count       (desc_count),
     .token_count      (token_count)
   );
--- a/rtl/bhs_top_regs.sv
+++ b/rtl/bhs_top_regs.sv
@@ -14,12 +14,14 @@
   output logic                      control_write,
   output logic                      cycles_write,
   output logic                      superframe_write,
+  output logic                      status_write,
 
   input  logic                      slot_enable,
   input  logic [15:0]               slot_cycles,
   input  logic [7:0]                superframe_slots,
   input  logic [PLAN_INDEX_W-1:0]   slot_index,
   input  logic [15:0]               superframe_count,
+  input  logic                      sync_slip,
   input  logic [31:0]               desc_count,
   input  logic [31:0]               token_count
 );
@@ -36,6 +38,7 @@
   assign control_write = access && write && offset == TOP_SLOT_CTRL;
   assign cycles_write = access && write && offset == TOP_SLOT_CYCLES;
   assign superframe_write = access && write && offset == TOP_SUPERFRAME_SLOTS;
+  assign status_write = access && write && offset == TOP_SLOT_STATUS;
 
   // Read mux
   always_comb begin
@@ -44,7 +47,7 @@
       TOP_SLOT_CTRL:        read_value = {31'd0, slot_enable};
       TOP_SLOT_CYCLES:      read_value = {16'd0, slot_cycles};
       TOP_SUPERFRAME_SLOTS: read_value = {24'd0, superframe_slots};
-      TOP_SLOT_STATUS:      read_value = {superframe_count, 16'(slot_index)};
+      TOP_SLOT_STATUS:      read_value = {superframe_count, 7'd0, sync_slip, 8'(slot_index)};
       TOP_DESC_COUNT:       read_value = desc_count;
       TOP_TOKEN_COUNT:      read_value = token_count;
       default:              read_value = 32'd0;
--- a/rtl/bhs_top_slot.sv
+++ b/rtl/bhs_top_slot.sv
@@ -3,6 +3,11 @@
 // every slot_sync it samples restarts slot 0 in the next cycle. Each slot start
 // goes to the hoppers on a strobe of its own, one register per hopper, with the
 // index of the starting slot and of the one after it.
+//
+// A slot_sync that restarts slot 0 after the unit's first slot start, in a
+// cycle in which the counted sequence would not have started slot 0, is a
+// slip: it sets sync_slip, which holds until a write of SLOT_STATUS with bit 8
+// set clears it. A slip in the cycle of the clear wins.
 module bhs_top_slot
   import bhs_pkg::*;
 (
@@ -13,6 +18,7 @@
   input  logic                                   control_write,
   input  logic                                   cycles_write,
   input  logic                                   superframe_write,
+  input  logic                                   status_write,
   input  logic [15:0]                            write_data,
 
   output logic                                   slot_enable,
@@ -20,6 +26,7 @@
   output logic [7:0]                             superframe_slots,
   output logic [PLAN_INDEX_W-1:0]                slot_index,
   output logic [15:0]                            superframe_count,
+  output logic                                   sync_slip,
 
   output logic [HOPPERS-1:0]                     ss_valid,
   output logic [HOPPERS-1:0][PLAN_INDEX_W-1:0]   ss_index,
@@ -39,6 +46,7 @@
   logic [PLAN_INDEX_W-1:0]     last_slot;
   logic [PLAN_INDEX_W-1:0]     following;
   logic [PLAN_INDEX_W-1:0]     next_index;
+  logic                        slip;
 
   // Configuration
   //
@@ -113,6 +121,23 @@
     end
   end
 
+  // Sync slip
+  //
+  // running is set from the cycle after the first restart since enabling, so
+  // the first slot_sync never counts. A counted slot-0 start in the next cycle
+  // is an advance onto index 0.
+  assign slip = restart && running && !(advance && next_index == '0);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      sync_slip <= 1'b0;
+    end else if (slip) begin
+      sync_slip <= 1'b1;
+    end else if (status_write && write_data[8]) begin
+      sync_slip <= 1'b0;
+    end
+  end
+
   // Strobe, one register per hopper
   for (genvar h = 0; h < HOPPERS; h++) begin : g_strobe
     always_ff @(posedge clk) begin
