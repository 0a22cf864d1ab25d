// Gossau-BHS top: eight hoppers in two rows of four, and the shared top units
module bhs_top
  import bhs_pkg::*;
(
  input  logic                          clk,
  input  logic                          reg_clk,
  input  logic                          rst_n,
  input  logic                          reg_rst_n,

  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0]                   scan_out,

  input  logic                          bm_valid,
  input  logic [63:0]                   bm_desc,
  output logic                          bm_ready,
  output logic                          bm_count_valid,
  output logic [3:0]                    bm_count,

  output logic                          rel_valid,
  output logic [15:0]                   rel_handle,
  input  logic                          rel_ready,

  output logic [7:0]                    copy_valid,
  output logic [39:0]                   copy_footprint,
  output logic [511:0]                  copy_desc,
  input  logic [7:0]                    copy_credit,

  output logic [7:0]                    bf_valid,
  output logic [39:0]                   bf_footprint,
  output logic [7:0]                    bf_idle,

  input  logic                          slot_sync,

  input  logic                          reg_req,
  input  logic                          reg_write,
  input  logic [15:0]                   reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_ack,
  output logic [31:0]                   reg_rdata
);

  localparam int ROW_HOPPERS = HOPPERS / 2;
  localparam int HOPPER_CHAINS = 4;

  // Resets
  logic [HOPPERS-1:0]                       hopper_rst_n;
  logic                                     ingress_rst_n;
  logic                                     release_rst_n;
  logic                                     slot_rst_n;
  logic                                     bridge_rst_n;
  logic                                     front_rst_n;

  // Broadcast
  logic [HOPPERS-1:0]                       bc_valid;
  logic [HOPPERS-1:0][DESC_W-1:0]           bc_desc;
  logic [HOPPERS-1:0]                       bc_borrow;
  logic [HOPPERS-1:0]                       bc_member;
  logic [HOPPERS-1:0]                       bc_space;
  logic                                     borrow_request;
  logic [31:0]                              desc_count;

  // Release tokens
  logic [HOPPERS-1:0]                       tok_valid;
  logic [HOPPERS-1:0][HANDLE_W-1:0]         tok_handle;
  logic [HOPPERS-1:0]                       tok_ready;
  logic [31:0]                              token_count;

  // Slot strobe and settings
  logic [HOPPERS-1:0]                       ss_valid;
  logic [HOPPERS-1:0][PLAN_INDEX_W-1:0]     ss_index;
  logic [HOPPERS-1:0][PLAN_INDEX_W-1:0]     ss_next;
  logic                                     control_write;
  logic                                     cycles_write;
  logic                                     superframe_write;
  logic                                     slot_enable;
  logic [15:0]                              slot_cycles;
  logic [7:0]                               superframe_slots;
  logic [PLAN_INDEX_W-1:0]                  slot_index;
  logic [15:0]                              superframe_count;

  // Register bridge
  logic                                     request;
  logic                                     request_write;
  logic [15:0]                              request_addr;
  logic [31:0]                              request_wdata;
  logic                                     acknowledge;
  logic                                     alive;
  logic [31:0]                              response_data;
  logic [HOPPERS-1:0]                       rb_valid;
  logic [HOPPERS-1:0]                       rb_write;
  logic [HOPPERS-1:0][11:0]                 rb_addr;
  logic [HOPPERS-1:0][31:0]                 rb_wdata;
  logic [HOPPERS-1:0]                       rb_ack;
  logic [HOPPERS-1:0][31:0]                 rb_rdata;
  logic                                     top_access;
  logic                                     top_write;
  logic [11:0]                              top_offset;
  logic [15:0]                              top_wdata;
  logic                                     top_done;
  logic [31:0]                              top_rdata;

  // Scan
  logic [HOPPERS-1:0][HOPPER_CHAINS-1:0]    hopper_scan_in;
  logic [HOPPERS-1:0][HOPPER_CHAINS-1:0]    hopper_scan_out;

  bhs_top_reset u_reset (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .hopper_rst_n  (hopper_rst_n),
    .ingress_rst_n (ingress_rst_n),
    .release_rst_n (release_rst_n),
    .slot_rst_n    (slot_rst_n),
    .bridge_rst_n  (bridge_rst_n),
    .front_rst_n   (front_rst_n)
  );

  bhs_top_ingress u_ingress (
    .clk            (clk),
    .rst_n          (ingress_rst_n),
    .scan_en        (scan_en),
    .bm_valid       (bm_valid),
    .bm_desc        (bm_desc),
    .bm_ready       (bm_ready),
    .bm_count_valid (bm_count_valid),
    .bm_count       (bm_count),
    .bc_valid       (bc_valid),
    .bc_desc        (bc_desc),
    .bc_borrow      (bc_borrow),
    .bc_member      (bc_member),
    .bc_space       (bc_space),
    .borrow_request (borrow_request),
    .desc_count     (desc_count)
  );

  bhs_top_release u_release (
    .clk         (clk),
    .rst_n       (release_rst_n),
    .tok_valid   (tok_valid),
    .tok_handle  (tok_handle),
    .tok_ready   (tok_ready),
    .rel_valid   (rel_valid),
    .rel_handle  (rel_handle),
    .rel_ready   (rel_ready),
    .token_count (token_count)
  );

  bhs_top_slot u_slot (
    .clk              (clk),
    .rst_n            (slot_rst_n),
    .slot_sync        (slot_sync),
    .control_write    (control_write),
    .cycles_write     (cycles_write),
    .superframe_write (superframe_write),
    .write_data       (top_wdata),
    .slot_enable      (slot_enable),
    .slot_cycles      (slot_cycles),
    .superframe_slots (superframe_slots),
    .slot_index       (slot_index),
    .superframe_count (superframe_count),
    .ss_valid         (ss_valid),
    .ss_index         (ss_index),
    .ss_next          (ss_next)
  );

  bhs_reg_front u_reg_front (
    .reg_clk       (reg_clk),
    .rst_n         (front_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .alive         (alive),
    .response_data (response_data)
  );

  bhs_reg_core u_reg_core (
    .clk            (clk),
    .rst_n          (bridge_rst_n),
    .scan_en        (scan_en),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .alive          (alive),
    .response_data  (response_data),
    .rb_valid       (rb_valid),
    .rb_write       (rb_write),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (rb_ack),
    .rb_rdata       (rb_rdata),
    .borrow_request (borrow_request),
    .top_access     (top_access),
    .top_write      (top_write),
    .top_offset     (top_offset),
    .top_wdata      (top_wdata),
    .top_done       (top_done),
    .top_rdata      (top_rdata)
  );

  bhs_top_regs u_top_regs (
    .clk              (clk),
    .rst_n            (bridge_rst_n),
    .access           (top_access),
    .write            (top_write),
    .offset           (top_offset),
    .done             (top_done),
    .read_data        (top_rdata),
    .control_write    (control_write),
    .cycles_write     (cycles_write),
    .superframe_write (superframe_write),
    .slot_enable      (slot_enable),
    .slot_cycles      (slot_cycles),
    .superframe_slots (superframe_slots),
    .slot_index       (slot_index),
    .superframe_count (superframe_count),
    .desc_count       (desc_count),
    .token_count      (token_count)
  );

  // Hoppers
  for (genvar h = 0; h < HOPPERS; h++) begin : g_hopper
    bhs_hopper u_hopper (
      .clk            (clk),
      .rst_n          (hopper_rst_n[h]),
      .scan_en        (scan_en),
      .scan_in        (hopper_scan_in[h]),
      .scan_out       (hopper_scan_out[h]),
      .bc_valid       (bc_valid[h]),
      .bc_desc        (bc_desc[h]),
      .bc_borrow      (bc_borrow[h]),
      .bc_member      (bc_member[h]),
      .bc_space       (bc_space[h]),
      .ss_valid       (ss_valid[h]),
      .ss_index       (ss_index[h]),
      .ss_next        (ss_next[h]),
      .rb_valid       (rb_valid[h]),
      .rb_write       (rb_write[h]),
      .rb_addr        (rb_addr[h]),
      .rb_wdata       (rb_wdata[h]),
      .rb_ack         (rb_ack[h]),
      .rb_rdata       (rb_rdata[h]),
      .tok_valid      (tok_valid[h]),
      .tok_handle     (tok_handle[h]),
      .tok_ready      (tok_ready[h]),
      .copy_valid     (copy_valid[h]),
      .copy_footprint (copy_footprint[FOOTPRINT_W*h +: FOOTPRINT_W]),
      .copy_desc      (copy_desc[DESC_W*h +: DESC_W]),
      .copy_credit    (copy_credit[h]),
      .bf_valid       (bf_valid[h]),
      .bf_footprint   (bf_footprint[FOOTPRINT_W*h +: FOOTPRINT_W]),
      .bf_idle        (bf_idle[h])
    );
  end

  // Scan chains
  //
  // Chain k of a row runs through its four hoppers from west to east. The top
  // units' own chains (scan_in[10:8]) are stitched after synthesis, so their
  // outputs are tied low here.
  for (genvar row = 0; row < 2; row++) begin : g_scan_row
    for (genvar k = 0; k < HOPPER_CHAINS; k++) begin : g_chain
      assign hopper_scan_in[row * ROW_HOPPERS][k] = scan_in[row * HOPPER_CHAINS + k];
      for (genvar p = 1; p < ROW_HOPPERS; p++) begin : g_link
        assign hopper_scan_in[row * ROW_HOPPERS + p][k] = hopper_scan_out[row * ROW_HOPPERS + p - 1][k];
      end
      assign scan_out[row * HOPPER_CHAINS + k] = hopper_scan_out[row * ROW_HOPPERS + ROW_HOPPERS - 1][k];
    end
  end

  assign scan_out[10:8] = 3'b000;

endmodule
