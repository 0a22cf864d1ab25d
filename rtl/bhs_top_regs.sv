// Top register space: decode, read mux and write strobes
module bhs_top_regs
  import bhs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      access,
  input  logic                      write,
  input  logic [11:0]               offset,
  output logic                      done,
  output logic [31:0]               read_data,

  output logic                      control_write,
  output logic                      cycles_write,
  output logic                      superframe_write,

  input  logic                      slot_enable,
  input  logic [15:0]               slot_cycles,
  input  logic [7:0]                superframe_slots,
  input  logic [PLAN_INDEX_W-1:0]   slot_index,
  input  logic [15:0]               superframe_count,
  input  logic [31:0]               desc_count,
  input  logic [31:0]               token_count
);

  logic [31:0] read_value;
  logic [7:0]  revision;

  // revision byte
  bhs_top_revision u_revision (
    .revision(revision)
  );

  // Write strobes
  assign control_write = access && write && offset == TOP_SLOT_CTRL;
  assign cycles_write = access && write && offset == TOP_SLOT_CYCLES;
  assign superframe_write = access && write && offset == TOP_SUPERFRAME_SLOTS;

  // Read mux
  always_comb begin
    case (offset)
      TOP_ID:               read_value = {ID_VALUE[31:8], revision};
      TOP_SLOT_CTRL:        read_value = {31'd0, slot_enable};
      TOP_SLOT_CYCLES:      read_value = {16'd0, slot_cycles};
      TOP_SUPERFRAME_SLOTS: read_value = {24'd0, superframe_slots};
      TOP_SLOT_STATUS:      read_value = {superframe_count, 16'(slot_index)};
      TOP_DESC_COUNT:       read_value = desc_count;
      TOP_TOKEN_COUNT:      read_value = token_count;
      default:              read_value = 32'd0;
    endcase
  end

  // Response one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= access;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= read_value;
    end
  end

endmodule
