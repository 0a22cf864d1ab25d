// Lowest set bit of a vector, searched in groups of 16 bits
module bhs_hop_find_first #(
  parameter int INDEX_W = 8
) (
  input  logic [(1 << INDEX_W)-1:0] vector,
  output logic                      found,
  output logic [INDEX_W-1:0]        index
);

  localparam int LOW_W = 4;
  localparam int GROUP_W = INDEX_W - LOW_W;
  localparam int GROUP_SIZE = 1 << LOW_W;
  localparam int GROUPS = 1 << GROUP_W;

  logic [GROUPS-1:0] group_any;
  logic [LOW_W-1:0] group_low [GROUPS];
  logic [GROUP_W-1:0] group_index;

  // per group: occupied, lowest bit
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |vector[g*GROUP_SIZE +: GROUP_SIZE];
      group_low[g] = '0;
      for (int b = GROUP_SIZE - 1; b >= 0; b--) begin
        if (vector[g*GROUP_SIZE + b]) begin
          group_low[g] = LOW_W'(b);
        end
      end
    end
  end

  // lowest occupied group
  always_comb begin
    group_index = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group_index = GROUP_W'(g);
      end
    end
  end

  assign found = |group_any;
  assign index = {group_index, group_low[group_index]};

endmodule
