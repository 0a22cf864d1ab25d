// Lowest set bit of a vector as a one-hot and an index, searched in groups of 16 bits
module bhs_hop_find_first #(
  parameter int INDEX_W = 8
) (
  input  logic [(1 << INDEX_W)-1:0] vector,
  output logic                      found,
  output logic [(1 << INDEX_W)-1:0] first,
  output logic [INDEX_W-1:0]        index
);

  localparam int LOW_W = 4;
  localparam int GROUP_W = INDEX_W - LOW_W;
  localparam int GROUP_SIZE = 1 << LOW_W;
  localparam int GROUPS = 1 << GROUP_W;

  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_first;
  logic [GROUP_SIZE-1:0] bit_first [GROUPS];
  logic [LOW_W-1:0] group_low [GROUPS];
  logic [GROUP_W-1:0] group_index;
  logic [LOW_W-1:0] low_index;

  // per group: occupied, lowest bit
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [GROUP_SIZE-1:0] bits;
      bits = vector[g*GROUP_SIZE +: GROUP_SIZE];
      group_any[g] = |bits;
      bit_first[g] = bits & (~bits + 1'b1);
      group_low[g] = '0;
      for (int b = 0; b < GROUP_SIZE; b++) begin
        group_low[g] = group_low[g] | (bit_first[g][b] ? LOW_W'(b) : '0);
      end
    end
  end

  // lowest occupied group
  assign group_first = group_any & (~group_any + 1'b1);

  always_comb begin
    group_index = '0;
    low_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_index = group_index | (group_first[g] ? GROUP_W'(g) : '0);
      low_index = low_index | (group_first[g] ? group_low[g] : '0);
      first[g*GROUP_SIZE +: GROUP_SIZE] = group_first[g] ? bit_first[g] : '0;
    end
  end

  assign found = |group_any;
  assign index = {group_index, low_index};

endmodule
