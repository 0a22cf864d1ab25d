// Hopper partition: ingress, dwell unit, register block and queue core.
module bhs_hopper
  import bhs_pkg::*;
(
  // north edge
  input  logic                      bc_valid,
  input  logic [DESC_W-1:0]         bc_desc,
  input  logic                      bc_borrow,
  output logic                      bc_member,
  output logic                      bc_space,
  input  logic                      ss_valid,
  input  logic [PLAN_INDEX_W-1:0]   ss_index,
  input  logic [PLAN_INDEX_W-1:0]   ss_next,
  input  logic                      rb_valid,
  input  logic                      rb_write,
  input  logic [11:0]               rb_addr,
  input  logic [31:0]               rb_wdata,
  output logic                      rb_ack,
  output logic [31:0]               rb_rdata,
  output logic                      tok_valid,
  output logic [HANDLE_W-1:0]       tok_handle,
  input  logic                      tok_ready,

  // south edge
  output logic                      copy_valid,
  output logic [FOOTPRINT_W-1:0]    copy_footprint,
  output logic [DESC_W-1:0]         copy_desc,
  input  logic                      copy_credit,
  output logic                      bf_valid,
  output logic [FOOTPRINT_W-1:0]    bf_footprint,
  output logic                      bf_idle,

  // west edge
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */

  // east edge
  output logic [3:0]                scan_out
);

  logic                      in_valid;
  logic [DESC_W-1:0]         in_desc;
  logic [31:0]               in_mask;
  logic                      in_ready;

  logic                      dwell_start;
  logic                      dwell_idle;
  logic [FOOTPRINT_W-1:0]    dwell_footprint;
  logic [9:0]                dwell_limit;
  logic                      dwell_stop;
  logic [32*10-1:0]          fp_depth;
  logic [31:0]               push_mask;

  logic                      access_write;
  logic [9:0]                access_addr;
  logic [31:0]               access_wdata;
  logic                      group_start;
  logic                      group_done;
  logic [31:0]               group_rdata;
  logic                      plan_start;
  logic                      plan_done;
  logic [31:0]               plan_rdata;
  logic                      arm_write;
  logic                      arm_value;
  logic                      swap_armed;
  logic                      active_plan;

  logic [8:0]                desc_free;
  logic [9:0]                node_free;
  logic [5:0]                credits;
  logic [31:0]               copy_count;
  logic [31:0]               release_count;

  // Scan outputs are driven once the chains are stitched.
  assign scan_out = 4'b0000;

  bhs_hop_ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bc_valid     (bc_valid),
    .bc_desc      (bc_desc),
    .bc_borrow    (bc_borrow),
    .bc_member    (bc_member),
    .bc_space     (bc_space),
    .in_valid     (in_valid),
    .in_desc      (in_desc),
    .in_mask      (in_mask),
    .in_ready     (in_ready),
    .group_start  (group_start),
    .access_write (access_write),
    .access_group (access_addr),
    .access_wdata (access_wdata),
    .group_done   (group_done),
    .group_rdata  (group_rdata)
  );

  bhs_hop_dwell u_dwell (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ss_valid        (ss_valid),
    .ss_index        (ss_index),
    .ss_next         (ss_next),
    .bf_valid        (bf_valid),
    .bf_footprint    (bf_footprint),
    .bf_idle         (bf_idle),
    .fp_depth        (fp_depth),
    .push_mask       (push_mask),
    .dwell_start     (dwell_start),
    .dwell_idle      (dwell_idle),
    .dwell_footprint (dwell_footprint),
    .dwell_limit     (dwell_limit),
    .dwell_stop      (dwell_stop),
    .plan_start      (plan_start),
    .access_write    (access_write),
    .access_addr     (access_addr[8:0]),
    .access_wdata    (access_wdata),
    .plan_done       (plan_done),
    .plan_rdata      (plan_rdata),
    .arm_write       (arm_write),
    .arm_value       (arm_value),
    .swap_armed      (swap_armed),
    .active_plan     (active_plan)
  );

  bhs_hop_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rb_valid      (rb_valid),
    .rb_write      (rb_write),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_ack        (rb_ack),
    .rb_rdata      (rb_rdata),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .group_start   (group_start),
    .group_done    (group_done),
    .group_rdata   (group_rdata),
    .plan_start    (plan_start),
    .plan_done     (plan_done),
    .plan_rdata    (plan_rdata),
    .arm_write     (arm_write),
    .arm_value     (arm_value),
    .swap_armed    (swap_armed),
    .active_plan   (active_plan),
    .desc_free     (desc_free),
    .node_free     (node_free),
    .credits       (credits),
    .copy_count    (copy_count),
    .release_count (release_count)
  );

  bhs_hop_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_desc         (in_desc),
    .in_mask         (in_mask),
    .in_ready        (in_ready),
    .dwell_start     (dwell_start),
    .dwell_idle      (dwell_idle),
    .dwell_footprint (dwell_footprint),
    .dwell_limit     (dwell_limit),
    .dwell_stop      (dwell_stop),
    .fp_depth        (fp_depth),
    .push_mask       (push_mask),
    .copy_valid      (copy_valid),
    .copy_footprint  (copy_footprint),
    .copy_desc       (copy_desc),
    .copy_credit     (copy_credit),
    .tok_valid       (tok_valid),
    .tok_handle      (tok_handle),
    .tok_ready       (tok_ready),
    .desc_free       (desc_free),
    .node_free       (node_free),
    .credits         (credits),
    .copy_count      (copy_count),
    .release_count   (release_count)
  );

endmodule
