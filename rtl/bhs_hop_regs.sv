// Hopper register block.
// A request from the register bus is captured and decoded in the next cycle.
// Control and status registers answer at once, a group-table word is handed to
// the ingress and a plan word to the dwell unit, and the block acknowledges when
// that unit reports the access done. One access is open at a time. The request,
// address and data registers run on a clock gate that is open only while an
// access is on its way in or pending.
module bhs_hop_regs
  import bhs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [11:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,

  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  output logic        group_start,
  input  logic        group_done,
  input  logic [31:0] group_rdata,
  output logic        plan_start,
  input  logic        plan_done,
  input  logic [31:0] plan_rdata,

  output logic        arm_write,
  output logic        arm_value,
  input  logic        swap_armed,
  input  logic        active_plan,

  input  logic [8:0]  desc_free,
  input  logic [9:0]  node_free,
  input  logic [5:0]  credits,
  input  logic [31:0] copy_count,
  input  logic [31:0] release_count
);

  logic        gated_clk;
  logic        busy;
  logic        start;
  logic [11:0] offset;
  logic        is_group;
  logic        is_plan;
  logic        local_done;
  logic [31:0] local_rdata;
  logic        finish;
  logic [31:0] finish_rdata;

  // Request capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      start <= 1'b0;
    end else begin
      start <= rb_valid && !busy;
      if (rb_valid && !busy) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  // Access clock gate
  //
  // rb_valid comes from a register in the top and opens the gate for the
  // capture edge. Every finish comes while busy is set, so busy covers the
  // read-data load. None of the gated flops has a reset.
  bhs_clock_gate u_gate (
    .clk         (clk),
    .enable      (rb_valid || busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rb_valid && !busy) begin
      access_write <= rb_write;
      offset <= rb_addr;
      access_wdata <= rb_wdata;
    end
  end

  assign access_addr = offset[9:0];

  // Decode
  assign is_group = offset[11:10] == 2'b00;
  assign is_plan = offset[11:9] == 3'b010;
  assign group_start = start && is_group;
  assign plan_start = start && is_plan;
  assign local_done = start && !is_group && !is_plan;
  assign arm_value = access_wdata[0];

  always_comb begin
    local_rdata = 32'd0;
    case (offset)
      HOP_PLAN_CTRL: begin
        local_rdata[0] = swap_armed;
        local_rdata[8] = active_plan;
      end
      HOP_DESC_FREE: begin
        local_rdata[8:0] = desc_free;
      end
      HOP_NODE_FREE: begin
        local_rdata[9:0] = node_free;
      end
      HOP_CREDITS: begin
        local_rdata[5:0] = credits;
      end
      HOP_COPY_COUNT: begin
        local_rdata = copy_count;
      end
      HOP_RELEASE_COUNT: begin
        local_rdata = release_count;
      end
      // aging registers, zero in this revision
      HOP_AGE_THRESHOLD, HOP_AGE_BOOST, HOP_BOOSTED_PICKS: begin
        local_rdata = 32'd0;
      end
      default: begin
        local_rdata = 32'd0;
      end
    endcase
  end

  // Acknowledge
  assign finish = local_done || group_done || plan_done;

  always_comb begin
    if (group_done) begin
      finish_rdata = group_rdata;
    end else if (plan_done) begin
      finish_rdata = plan_rdata;
    end else begin
      finish_rdata = local_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_ack <= 1'b0;
      arm_write <= 1'b0;
    end else begin
      rb_ack <= finish;
      arm_write <= local_done && access_write && offset == HOP_PLAN_CTRL;
    end
  end

  // Read data is loaded for reads only, so a write leaves the last read value.
  always_ff @(posedge gated_clk) begin
    if (finish && !access_write) begin
      rb_rdata <= finish_rdata;
    end
  end

endmodule
