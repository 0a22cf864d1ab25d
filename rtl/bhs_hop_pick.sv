// Footprint pick and arrival estimates.
// In the strobe cycle every allowed non-empty footprint gets its weight, depth
// plus estimate, and any other footprint gets weight 0. The next cycle reduces
// each group of four to its heaviest and the third picks the heaviest of the
// eight group winners, the lowest index winning every tie. Each register bank
// has its own clock gate, opened only in the cycles it loads.
module bhs_hop_pick
  import bhs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  resetting,

  input  logic                  sample,
  input  logic                  advance,
  // bits of footprints at and above FOOTPRINTS are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           allowed,
  input  logic [32*10-1:0]      fp_depth,
  input  logic [31:0]           push_mask,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [FOOTPRINT_W-1:0] footprint,
  output logic                  idle
);

  // Depth is at most 512 and an estimate at most 255, so 10 bits hold the sum.
  localparam int WEIGHT_W = 10;
  localparam int GROUPS = 8;

  logic                                   estimate_clk;
  logic                                   sample_clk;
  logic                                   group_clk;
  logic                                   estimate_wake;

  logic [FOOTPRINTS-1:0][7:0]             estimate;
  logic [FOOTPRINTS-1:0][WEIGHT_W-1:0]    weight;
  logic [31:0][WEIGHT_W-1:0]              leaf;
  logic [GROUPS-1:0][WEIGHT_W-1:0]        group_weight;
  logic [GROUPS-1:0][1:0]                 group_index;
  logic [GROUPS-1:0][GROUPS-1:0]         group_at_least;
  logic [GROUPS-1:0]                      final_win;

  // Clock gates
  //
  // The estimates also take their reset through the gate, so it opens while
  // the unit is in reset.
  assign estimate_wake = resetting || sample || push_mask[FOOTPRINTS-1:0] != '0;

  bhs_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (estimate_wake),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  bhs_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  bhs_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  // Estimates and weights
  for (genvar f = 0; f < FOOTPRINTS; f++) begin : g_footprint
    logic [9:0] depth;
    logic       eligible;

    assign depth = fp_depth[10 * f +: 10];
    assign eligible = allowed[f] && depth != 10'd0;

    // A push in the strobe cycle counts after the halving.
    always_ff @(posedge estimate_clk) begin
      if (!rst_n) begin
        estimate[f] <= 8'd0;
      end else if (sample) begin
        estimate[f] <= (estimate[f] >> 1) + {7'd0, push_mask[f]};
      end else if (push_mask[f] && estimate[f] != 8'hff) begin
        estimate[f] <= estimate[f] + 8'd1;
      end
    end

    always_ff @(posedge sample_clk) begin
      weight[f] <= eligible ? depth + {2'd0, estimate[f]} : '0;
    end
  end

  for (genvar f = 0; f < 32; f++) begin : g_leaf
    if (f < FOOTPRINTS) begin : g_used
      assign leaf[f] = weight[f];
    end else begin : g_unused
      assign leaf[f] = '0;
    end
  end

  // Four-way stage
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [3:0][3:0] at_least;
    logic [3:0]      win;
    logic [WEIGHT_W-1:0] best_weight;
    logic [1:0]      best_index;

    // at_least[i][j], i < j: candidate i keeps a tie against j
    always_comb begin
      at_least = '0;
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          at_least[i][j] = leaf[4 * g + i] >= leaf[4 * g + j];
        end
      end
    end

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        win[i] = 1'b1;
        for (int j = 0; j < 4; j++) begin
          if (j > i) begin
            win[i] = win[i] && at_least[i][j];
          end else if (j < i) begin
            win[i] = win[i] && !at_least[j][i];
          end
        end
      end
    end

    always_comb begin
      best_weight = '0;
      best_index = 2'd0;
      for (int i = 0; i < 4; i++) begin
        best_weight = best_weight | (win[i] ? leaf[4 * g + i] : '0);
        best_index = best_index | (win[i] ? 2'(i) : 2'd0);
      end
    end

    always_ff @(posedge group_clk) begin
      group_weight[g] <= best_weight;
      group_index[g] <= best_index;
    end
  end

  // Eight-way stage
  always_comb begin
    group_at_least = '0;
    for (int i = 0; i < GROUPS; i++) begin
      for (int j = i + 1; j < GROUPS; j++) begin
        group_at_least[i][j] = group_weight[i] >= group_weight[j];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < GROUPS; i++) begin
      final_win[i] = 1'b1;
      for (int j = 0; j < GROUPS; j++) begin
        if (j > i) begin
          final_win[i] = final_win[i] && group_at_least[i][j];
        end else if (j < i) begin
          final_win[i] = final_win[i] && !group_at_least[j][i];
        end
      end
    end
  end

  always_comb begin
    footprint = '0;
    for (int i = 0; i < GROUPS; i++) begin
      footprint = footprint | (final_win[i] ? {3'(i), group_index[i]} : '0);
    end
  end

  assign idle = group_weight == '0;

endmodule
