// A descriptor taken at the north edge goes through the centre stage and one
// register per hopper column to every hopper, three cycles after acceptance.
// The member flags come back four cycles later and are summed on the way back
// through a column and a centre stage, so bm_count leaves the north edge
// exactly COUNT_LATENCY cycles after acceptance. bm_ready is the registered AND
// of all space flags, and is also dropped for two cycles whenever the register
// bridge needs a pair of borrowed broadcast slots for a group-table access. The
// centre and column descriptor registers and the descriptor count run on clock
// gates opened by the valid bit of the stage before.
module bhs_top_ingress
  import bhs_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             bm_valid,
  input  logic [DESC_W-1:0]                bm_desc,
  output logic                             bm_ready,
  output logic                             bm_count_valid,
  output logic [3:0]                       bm_count,

  output logic [HOPPERS-1:0]               bc_valid,
  output logic [HOPPERS-1:0][DESC_W-1:0]   bc_desc,
  output logic [HOPPERS-1:0]               bc_borrow,
  input  logic [HOPPERS-1:0]               bc_member,
  input  logic [HOPPERS-1:0]               bc_space,

  input  logic                             borrow_request,
  output logic [31:0]                      desc_count
);

  localparam int COLUMNS = HOPPERS / 2;

  // Edge stage (a+1) to output (a+COUNT_LATENCY) leaves COUNT_LATENCY-2 delay
  // flops in between. The gather lines up with MEMBER_LATENCY = 4 at the hopper:
  // three broadcast stages, four in the hopper, three gather stages.
  localparam int COUNT_DELAY = COUNT_LATENCY - 2;

  logic                              centre_clk;
  logic [COLUMNS-1:0]                column_clk;
  logic                              accept;
  logic                              edge_valid;
  logic [DESC_W-1:0]                 edge_desc;
  logic                              edge_borrow;
  logic                              centre_valid;
  logic [DESC_W-1:0]                 centre_desc;
  logic                              centre_borrow;
  logic [COLUMNS-1:0]                column_valid;
  logic [COLUMNS-1:0][DESC_W-1:0]    column_desc;
  logic [COLUMNS-1:0]                column_borrow;

  logic [COLUMNS-1:0][1:0]           column_members;
  logic [COLUMNS-1:0]                column_space;
  logic [3:0]                        member_sum;
  logic [3:0]                        member_total;
  logic                              space_all;
  logic [COUNT_DELAY-1:0]            count_delay;

  logic [15:0]                       count_low;
  logic [15:0]                       count_high;
  logic                              low_full;

  logic                              borrow_first;
  logic                              borrow_second;
  logic                              borrow_slot;

  assign accept = bm_valid && bm_ready;

  // North edge stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      edge_borrow <= 1'b0;
    end else begin
      edge_valid <= accept;
      edge_borrow <= borrow_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      edge_desc <= bm_desc;
    end
  end

  // Descriptor clock gates
  //
  // The centre gate also takes the count registers, so it opens during reset.
  bhs_clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (!rst_n || edge_valid),
    .test_enable (scan_en),
    .gated_clk   (centre_clk)
  );

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column_gate
    bhs_clock_gate u_gate (
      .clk         (clk),
      .enable      (centre_valid),
      .test_enable (scan_en),
      .gated_clk   (column_clk[c])
    );
  end

  // Centre stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_valid <= 1'b0;
      centre_borrow <= 1'b0;
    end else begin
      centre_valid <= edge_valid;
      centre_borrow <= edge_borrow;
    end
  end

  always_ff @(posedge centre_clk) begin
    if (edge_valid) begin
      centre_desc <= edge_desc;
    end
  end

  // Column stage, one register per column feeds both rows
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_valid[c] <= 1'b0;
        column_borrow[c] <= 1'b0;
        column_space[c] <= 1'b0;
      end else begin
        column_valid[c] <= centre_valid;
        column_borrow[c] <= centre_borrow;
        column_space[c] <= bc_space[c] && bc_space[c + COLUMNS];
      end
    end

    always_ff @(posedge clk) begin
      column_members[c] <= {1'b0, bc_member[c]} + {1'b0, bc_member[c + COLUMNS]};
    end

    always_ff @(posedge column_clk[c]) begin
      if (centre_valid) begin
        column_desc[c] <= centre_desc;
      end
    end
  end

  for (genvar h = 0; h < HOPPERS; h++) begin : g_hopper
    assign bc_valid[h] = column_valid[h % COLUMNS];
    assign bc_desc[h] = column_desc[h % COLUMNS];
    assign bc_borrow[h] = column_borrow[h % COLUMNS];
  end

  // Centre gather
  always_comb begin
    member_sum = 4'd0;
    for (int c = 0; c < COLUMNS; c++) begin
      member_sum = member_sum + {2'b00, column_members[c]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_all <= 1'b0;
    end else begin
      space_all <= &column_space;
    end
  end

  always_ff @(posedge clk) begin
    member_total <= member_sum;
  end

  // Count output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_delay <= '0;
      bm_count_valid <= 1'b0;
    end else begin
      count_delay <= {count_delay[COUNT_DELAY-2:0], edge_valid};
      bm_count_valid <= count_delay[COUNT_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    bm_count <= member_total;
  end

  // Borrowed slot pair
  //
  // A request in cycle b is registered here (b+1), holds bm_ready low in b+2
  // and b+3, and so leaves two empty edge slots in b+3 and b+4. They reach
  // bc_borrow in b+5 and b+6, four cycles after the bridge's rb_valid reached
  // the hopper (b+1), where the hopper needs at least two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      borrow_first <= 1'b0;
      borrow_second <= 1'b0;
      borrow_slot <= 1'b0;
    end else begin
      borrow_first <= borrow_request;
      borrow_second <= borrow_first;
      borrow_slot <= borrow_first || borrow_second;
    end
  end

  // Registered ready
  //
  // A space flag that falls at a hopper port in cycle s reaches bm_ready in
  // s+3 (column, centre, ready). Descriptors accepted up to s+2 still arrive,
  // at bc_valid in s..s+5, so a hopper sees at most 6 after its flag falls,
  // counting that cycle, against the BROADCAST_RESERVE of 8 it keeps.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bm_ready <= 1'b0;
    end else begin
      bm_ready <= space_all && !borrow_first && !borrow_second;
    end
  end

  // Accepted descriptors
  //
  // The count is kept in two halves, and the carry into the upper half is
  // registered a cycle ahead, to keep a 32-bit increment out of one cycle.
  always_ff @(posedge centre_clk) begin
    if (!rst_n) begin
      count_low <= 16'd0;
      count_high <= 16'd0;
      low_full <= 1'b0;
    end else if (edge_valid) begin
      count_low <= count_low + 16'd1;
      low_full <= count_low == 16'hFFFE;
      if (low_full) begin
        count_high <= count_high + 16'd1;
      end
    end
  end

  assign desc_count = {count_high, count_low};

endmodule
