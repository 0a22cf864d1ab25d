// Member selection for the two push lanes.
//
// Each cycle we take the lowest and the highest member still pending and push them in the next cycle, the lowest
// into bank 0 and the highest into bank 1. A single push goes to the bank with more free nodes. Bank readiness is
// that of the next cycle, when the pushes take the node pools' picks, so a descriptor of m members leaves in
// ceil(m/2) cycles while both pools have nodes.
module bhs_hop_enqueue
  import bhs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        load,
  input  logic [SLOT_W-1:0]           load_slot,
  input  logic [31:0]                 load_mask,
  input  logic [5:0]                  load_count,
  output logic                        ready,

  input  logic [1:0]                  bank_ready,
  input  logic                        prefer_one,

  output logic [1:0]                  push_valid,
  output logic [1:0][FOOTPRINT_W-1:0] push_footprint,
  output logic [SLOT_W-1:0]           push_slot,
  output logic [31:0]                 push_mask,
  output logic                        busy
);

  logic pending_valid;
  logic [31:0] pending_mask;
  logic [SLOT_W-1:0] pending_slot;
  logic [5:0] pending_left;

  logic [31:0] reversed;
  logic [31:0] lowest;
  logic [31:0] highest_reversed;
  logic [31:0] highest;
  logic [FOOTPRINT_W-1:0] lowest_index;
  logic [FOOTPRINT_W-1:0] highest_index;
  logic two;
  logic one;
  logic single_bank;
  logic [5:0] step;
  logic finish;
  logic [31:0] selected;

  // lowest and highest pending member
  always_comb begin
    for (int f = 0; f < 32; f++) begin
      reversed[f] = pending_mask[31-f];
    end
  end

  assign lowest = pending_mask & (~pending_mask + 32'd1);
  assign highest_reversed = reversed & (~reversed + 32'd1);

  always_comb begin
    for (int f = 0; f < 32; f++) begin
      highest[f] = highest_reversed[31-f];
    end
  end

  always_comb begin
    lowest_index = '0;
    highest_index = '0;
    for (int f = 0; f < 32; f++) begin
      lowest_index = lowest_index | (lowest[f] ? FOOTPRINT_W'(f) : '0);
      highest_index = highest_index | (highest[f] ? FOOTPRINT_W'(f) : '0);
    end
  end

  // lanes for the next cycle
  assign two = pending_valid && bank_ready == 2'b11 && pending_left >= 6'd2;
  assign one = pending_valid && !two && bank_ready != 2'b00;
  assign single_bank = (bank_ready == 2'b11) ? prefer_one : bank_ready[1];
  assign selected = two ? (lowest | highest) : (one ? lowest : '0);
  assign step = two ? 6'd2 : 6'(one);
  assign finish = pending_valid && step != '0 && pending_left == step;
  assign ready = !pending_valid || finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      push_valid <= '0;
      push_mask <= '0;
    end else begin
      pending_valid <= load || (pending_valid && !finish);
      push_valid[0] <= two || (one && !single_bank);
      push_valid[1] <= two || (one && single_bank);
      push_mask <= selected;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      pending_mask <= load_mask;
      pending_slot <= load_slot;
      pending_left <= load_count;
    end else if (pending_valid) begin
      pending_mask <= pending_mask & ~selected;
      pending_left <= pending_left - step;
    end
  end

  always_ff @(posedge clk) begin
    if (one || two) begin
      push_footprint[0] <= lowest_index;
      push_footprint[1] <= two ? highest_index : lowest_index;
      push_slot <= pending_slot;
    end
  end

  assign busy = pending_valid || push_valid != 2'b00;

endmodule
