// Free pointer nodes, one bitmap per bank, and the usable node count
module bhs_hop_node_pool
  import bhs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0]        take,
  input  logic              free_valid,
  input  logic [NODE_W-1:0] free_node,
  input  logic              reserve,
  input  logic [5:0]        reserve_count,

  output logic [1:0][7:0]   pick,
  output logic [1:0]        bank_ready,
  output logic              prefer_one,
  output logic [9:0]        node_free,
  output logic              busy
);

  localparam int NODES = 1 << NODE_W;

  // nodes 0 .. FOOTPRINTS-1 of each bank are the candidates after reset
  localparam int USABLE = NODES - 2 * FOOTPRINTS;

  logic [8:0] bank_count [2];
  logic [1:0] pick_valid;
  logic [1:0] spare_any;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    bhs_hop_free_pool #(
      .INDEX_W (8),
      .HELD    (FOOTPRINTS)
    ) u_pool (
      .clk             (clk),
      .rst_n           (rst_n),
      .take            (take[b]),
      .give_valid      (free_valid && free_node[8] == 1'(b)),
      .give_index      (free_node[7:0]),
      .pick_valid      (pick_valid[b]),
      .pick            (pick[b]),
      .spare_any       (spare_any[b]),
      .free_count      (bank_count[b])
    );
  end

  // a pick is valid next cycle if this one stays or the bitmap refills it
  assign bank_ready = (pick_valid & ~take) | spare_any;
  assign prefer_one = bank_count[1] > bank_count[0];

  // free nodes not promised to an accepted descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_free <= 10'(USABLE);
    end else begin
      if (reserve) begin
        node_free <= node_free + 10'(free_valid) - 10'(reserve_count);
      end else if (free_valid) begin
        node_free <= node_free + 1'b1;
      end
    end
  end

  assign busy = take != 2'b00 || free_valid || (~pick_valid & spare_any) != 2'b00;

  // Checks wait for the first reset, because simulation may start from any state.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(reserve && node_free < 10'(reserve_count)));
    end
  end

endmodule
