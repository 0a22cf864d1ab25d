// Per-footprint pointer lists.
//
// A list is a chain of pointer nodes from head to tail. Every footprint owns one unwritten candidate node in each
// bank, and a push writes the candidate of its lane's bank, records that bank in the old tail's successor flag and
// takes a new candidate from the node pool. The copy engine pops the head and names the next node, which it has
// found from the head node's successor candidates and flag.
module bhs_hop_footprints
  import bhs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [1:0]                  push_valid,
  input  logic [1:0][FOOTPRINT_W-1:0] push_footprint,
  input  logic [SLOT_W-1:0]           push_slot,
  input  logic [1:0][7:0]             pick,

  output logic [1:0]                  node_write_en,
  output logic [1:0][6:0]             node_write_addr,
  output logic [1:0][63:0]            node_write_data,
  output logic [1:0][63:0]            node_write_mask,

  input  logic                        pop_valid,
  input  logic [FOOTPRINT_W-1:0]      pop_footprint,
  input  logic [NODE_W-1:0]           pop_next,

  input  logic [FOOTPRINT_W-1:0]      start_footprint,
  output logic [NODE_W-1:0]           start_head,
  output logic                        start_nonempty,
  output logic [NODE_W-1:0]           select_head,
  output logic                        select_nonempty,
  output logic                        select_multiple,
  input  logic [15:0]                 look_group,
  input  logic [31:0]                 look_member,
  output logic                        look_bank,

  output logic [32*10-1:0]            fp_depth
);

  localparam int NODES = 1 << NODE_W;

  logic [9:0] depth [FOOTPRINTS];
  logic [NODE_W-1:0] head [FOOTPRINTS];
  logic [NODE_W-1:0] tail [FOOTPRINTS];
  logic [1:0][7:0] candidate [FOOTPRINTS];
  logic [NODES-1:0] successor_bank;
  logic [31:0] listed;
  logic [31:0] multiple;

  logic [7:0] lane_candidate [2];
  logic [7:0] lane_other [2];
  logic [NODE_W-1:0] lane_tail [2];
  logic [1:0] lane_listed;
  logic [31:0] lane_data [2];

  // lane view of the pushed footprints
  for (genvar b = 0; b < 2; b++) begin : g_lane
    assign lane_candidate[b] = candidate[push_footprint[b]][b];
    assign lane_other[b] = candidate[push_footprint[b]][1-b];
    assign lane_tail[b] = tail[push_footprint[b]];
    assign lane_listed[b] = listed[push_footprint[b]];

    assign node_write_en[b] = push_valid[b];
    assign node_write_addr[b] = lane_candidate[b][7:1];
    assign node_write_data[b] = {lane_data[b], lane_data[b]};
    assign node_write_mask[b] = lane_candidate[b][0] ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};
  end

  // node: spare stamp, bank-1 successor, bank-0 successor, descriptor slot
  assign lane_data[0] = {8'h00, lane_other[0], pick[0], push_slot};
  assign lane_data[1] = {8'h00, pick[1], lane_other[1], push_slot};

  // depth and candidates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int f = 0; f < FOOTPRINTS; f++) begin
        depth[f] <= '0;
        candidate[f][0] <= 8'(f);
        candidate[f][1] <= 8'(f);
      end
    end else begin
      for (int f = 0; f < FOOTPRINTS; f++) begin
        logic pushed;
        logic popped;
        pushed = 1'b0;
        for (int b = 0; b < 2; b++) begin
          if (push_valid[b] && push_footprint[b] == FOOTPRINT_W'(f)) begin
            pushed = 1'b1;
            candidate[f][b] <= pick[b];
          end
        end
        popped = pop_valid && pop_footprint == FOOTPRINT_W'(f);
        if (pushed != popped) begin
          depth[f] <= pushed ? depth[f] + 1'b1 : depth[f] - 1'b1;
        end
      end
    end
  end

  // head, tail and successor flags
  always_ff @(posedge clk) begin
    for (int f = 0; f < FOOTPRINTS; f++) begin
      logic popped;
      popped = pop_valid && pop_footprint == FOOTPRINT_W'(f);
      if (popped && depth[f] >= 10'd2) begin
        head[f] <= pop_next;
      end
      for (int b = 0; b < 2; b++) begin
        if (push_valid[b] && push_footprint[b] == FOOTPRINT_W'(f)) begin
          tail[f] <= {1'(b), lane_candidate[b]};
          if (depth[f] == '0 || (depth[f] == 10'd1 && popped)) begin
            head[f] <= {1'(b), lane_candidate[b]};
          end
        end
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (push_valid[b] && lane_listed[b]) begin
        successor_bank[lane_tail[b]] <= 1'(b);
      end
    end
  end

  // list state of the copy engine's footprint
  always_comb begin
    listed = '0;
    multiple = '0;
    for (int f = 0; f < FOOTPRINTS; f++) begin
      listed[f] = depth[f] != '0;
      multiple[f] = depth[f] >= 10'd2;
    end
  end

  // a new dwell's footprint and the current one, on separate muxes to keep dwell_start late
  assign start_head = head[start_footprint];
  assign start_nonempty = listed[start_footprint];
  assign select_head = head[pop_footprint];
  assign select_nonempty = listed[pop_footprint];
  assign select_multiple = multiple[pop_footprint];

  // successor flag of the node the copy engine holds, selected by its decoded number
  always_comb begin
    logic [31:0] group_flags;
    group_flags = '0;
    for (int g = 0; g < 16; g++) begin
      group_flags = group_flags | (look_group[g] ? successor_bank[32*g +: 32] : '0);
    end
    look_bank = |(group_flags & look_member);
  end

  always_comb begin
    fp_depth = '0;
    for (int f = 0; f < FOOTPRINTS; f++) begin
      fp_depth[10*f +: 10] = depth[f];
    end
  end

  // Checks wait for the first reset, because simulation may start from any state.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // lanes never share a footprint, lists never underflow
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(push_valid == 2'b11 && push_footprint[0] == push_footprint[1]));
      for (int f = 0; f < FOOTPRINTS; f++) begin
        assert (!(pop_valid && pop_footprint == FOOTPRINT_W'(f) && depth[f] == '0));
      end
    end
  end

endmodule
