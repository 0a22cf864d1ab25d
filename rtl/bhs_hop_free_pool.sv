// Free-entry bitmap that keeps one free entry picked ahead of use
module bhs_hop_free_pool #(
  parameter int INDEX_W = 8,
  parameter int HELD = 0
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               take,
  input  logic               give_valid,
  input  logic [INDEX_W-1:0] give_index,

  output logic               pick_valid,
  output logic [INDEX_W-1:0] pick,
  output logic               spare_any,
  output logic [INDEX_W:0]   free_count
);

  localparam int ENTRIES = 1 << INDEX_W;

  // entries below HELD are owned elsewhere from reset on
  localparam logic [ENTRIES-1:0] RESET_VECTOR = {ENTRIES{1'b1}} << HELD;

  logic [ENTRIES-1:0] vector;
  logic [ENTRIES-1:0] vector_next;
  logic [ENTRIES-1:0] first;
  logic [INDEX_W-1:0] first_index;
  logic refill;

  bhs_hop_find_first #(
    .INDEX_W (INDEX_W)
  ) u_first (
    .vector (vector),
    .found  (spare_any),
    .first  (first),
    .index  (first_index)
  );

  assign refill = take || !pick_valid;

  // the vector never holds the picked entry
  always_comb begin
    vector_next = refill ? vector & ~first : vector;
    if (give_valid) begin
      vector_next[give_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector <= RESET_VECTOR;
      pick_valid <= 1'b0;
      free_count <= (INDEX_W+1)'(ENTRIES - HELD);
    end else begin
      vector <= vector_next;
      if (refill) begin
        pick_valid <= spare_any;
      end
      if (give_valid != take) begin
        free_count <= give_valid ? free_count + 1'b1 : free_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      pick <= first_index;
    end
  end

  // Checks wait for the first reset, because simulation may start from any state.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // no double allocation or double free
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(take && !pick_valid));
      assert (!(give_valid && vector[give_index]));
      assert (!(give_valid && pick_valid && pick == give_index));
    end
  end

endmodule
