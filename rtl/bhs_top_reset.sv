// Reset synchronizers and the core reset tree to the hoppers and top units
module bhs_top_reset
  import bhs_pkg::*;
(
  input  logic                  clk,
  input  logic                  reg_clk,
  input  logic                  rst_n,
  input  logic                  reg_rst_n,

  output logic [HOPPERS-1:0]    hopper_rst_n,
  output logic                  ingress_rst_n,
  output logic                  release_rst_n,
  output logic                  slot_rst_n,
  output logic                  bridge_rst_n,
  output logic                  front_rst_n
);

  logic core_sync_n;
  logic trunk_rst_n;

  // The pins only ever reach a synchronizer's data input.
  bhs_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  bhs_sync u_front_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (front_rst_n)
  );

  // Trunk and leaf stages
  //
  // Every hopper and every top unit gets its own leaf register behind the one
  // trunk register, so all of them leave reset in the same cycle.
  always_ff @(posedge clk) begin
    trunk_rst_n <= core_sync_n;
  end

  always_ff @(posedge clk) begin
    hopper_rst_n <= {HOPPERS{trunk_rst_n}};
    ingress_rst_n <= trunk_rst_n;
    release_rst_n <= trunk_rst_n;
    slot_rst_n <= trunk_rst_n;
    bridge_rst_n <= trunk_rst_n;
  end

endmodule
