// Descriptor slot allocation.
//
// A descriptor from ingress waits in one register until a slot, nodes for its members and the enqueue stage are
// free. It then takes a slot from a bank whose bitmap write port the copy engine leaves free this cycle, the bank
// with more free slots if both qualify, and writes the descriptor and its initial pending bitmap in that cycle.
// Copy write-backs own their port, so while the only bank with a free slot is being copied we keep waiting.
module bhs_hop_alloc
  import bhs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic [DESC_W-1:0] in_desc,
  input  logic [31:0]       in_mask,
  output logic              in_ready,

  input  logic [1:0]        port_busy,
  input  logic [9:0]        node_free,
  input  logic              enqueue_ready,

  input  logic              slot_free_valid,
  input  logic [SLOT_W-1:0] slot_free,

  output logic [1:0]        desc_write_en,
  output logic [6:0]        desc_write_addr,
  output logic [DESC_W-1:0] desc_write_data,
  output logic [1:0]        bitmap_write_en,
  output logic [5:0]        bitmap_write_addr,
  output logic [63:0]       bitmap_write_data,
  output logic [63:0]       bitmap_write_mask,

  output logic              granted,
  output logic [SLOT_W-1:0] granted_slot,
  output logic [31:0]       granted_mask,
  output logic [5:0]        granted_count,

  output logic              waiting,
  output logic [8:0]        desc_free,
  output logic              busy
);

  logic held_valid;
  logic [DESC_W-1:0] held_desc;
  logic [31:0] held_mask;
  logic [5:0] held_count;

  logic [1:0] pick_valid;
  logic [6:0] pick [2];
  logic [7:0] slot_count [2];
  logic [1:0] spare_any;
  logic [1:0] take;
  logic [1:0] usable;
  logic bank;
  logic nodes_ok;
  logic load;

  logic [1:0] pair_sum [16];
  logic [2:0] quad_sum [8];
  logic [3:0] octet_sum [4];
  logic [4:0] half_sum [2];
  logic [5:0] in_count;

  // slot pools, one per bank
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [7:0] free_count;

    bhs_hop_free_pool #(
      .INDEX_W (7),
      .HELD    (0)
    ) u_pool (
      .clk             (clk),
      .rst_n           (rst_n),
      .take            (take[b]),
      .give_valid      (slot_free_valid && slot_free[7] == 1'(b)),
      .give_index      (slot_free[6:0]),
      .pick_valid      (pick_valid[b]),
      .pick            (pick[b]),
      .spare_any       (spare_any[b]),
      .free_count      (free_count)
    );

    assign slot_count[b] = free_count;
  end

  // member count
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pair_sum[i] = 2'(in_mask[2*i]) + 2'(in_mask[2*i+1]);
    end
    for (int i = 0; i < 8; i++) begin
      quad_sum[i] = 3'(pair_sum[2*i]) + 3'(pair_sum[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      octet_sum[i] = 4'(quad_sum[2*i]) + 4'(quad_sum[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      half_sum[i] = 5'(octet_sum[2*i]) + 5'(octet_sum[2*i+1]);
    end
    in_count = 6'(half_sum[0]) + 6'(half_sum[1]);
  end

  // bank choice
  assign usable = pick_valid & ~port_busy;
  assign bank = (usable == 2'b11) ? (slot_count[1] > slot_count[0]) : usable[1];
  assign nodes_ok = node_free >= 10'(held_count);
  assign granted = held_valid && nodes_ok && enqueue_ready && usable != 2'b00;

  assign take[0] = granted && !bank;
  assign take[1] = granted && bank;

  // descriptor and initial bitmap writes
  assign desc_write_en = take;
  assign desc_write_addr = pick[bank];
  assign desc_write_data = held_desc;
  assign bitmap_write_en = take;
  assign bitmap_write_addr = pick[bank][6:1];
  assign bitmap_write_data = {held_mask, held_mask};
  assign bitmap_write_mask = pick[bank][0] ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};

  assign granted_slot = {bank, pick[bank]};
  assign granted_mask = held_mask;
  assign granted_count = held_count;

  // ingress hand-off
  assign in_ready = rst_n && (!held_valid || granted);
  assign load = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= load || (held_valid && !granted);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      held_desc <= in_desc;
      held_mask <= in_mask;
      held_count <= in_count;
    end
  end

  assign waiting = held_valid;
  assign desc_free = 9'(slot_count[0]) + 9'(slot_count[1]);
  assign busy = in_valid || held_valid || slot_free_valid || (~pick_valid & spare_any) != 2'b00;

  // Checks wait for the first reset, because simulation may start from any state.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(held_valid && held_count == '0));
    end
  end

endmodule
