// Hopper ingress.
// A broadcast descriptor is registered, its group-table word is read, and in the
// next cycle the hopper's member mask is selected and the descriptor is queued
// with it for the queue core, which sees the oldest entry in a head register.
// The member flag returns to the top four cycles after the broadcast, and the
// space flag keeps room for every descriptor still on its way. A register access
// to the group table reads the word in the first of a pair of borrowed slots and
// writes it back in the second.
module bhs_hop_ingress
  import bhs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  bc_valid,
  input  logic [DESC_W-1:0]     bc_desc,
  input  logic                  bc_borrow,
  output logic                  bc_member,
  output logic                  bc_space,

  output logic                  in_valid,
  output logic [DESC_W-1:0]     in_desc,
  output logic [31:0]           in_mask,
  input  logic                  in_ready,

  input  logic                  group_start,
  input  logic                  access_write,
  input  logic [GROUP_W-1:0]    access_group,
  input  logic [31:0]           access_wdata,
  output logic                  group_done,
  output logic [31:0]           group_rdata
);

  localparam int INDEX_W = 4;
  localparam int STORE_DEPTH = 1 << INDEX_W;

  // The flag counts stages 1 and 2, the store and the head register. When it
  // falls, the descriptor at the port, one more taken while the flag still
  // showed high, and the BROADCAST_RESERVE sent after the top sees it low must
  // all fit.
  localparam int SPACE_LIMIT = STORE_DEPTH + 1 - BROADCAST_RESERVE - 2;

  localparam logic [32:0] FOOTPRINT_ONES = (33'd1 << FOOTPRINTS) - 33'd1;
  localparam logic [31:0] FOOTPRINT_MASK = FOOTPRINT_ONES[31:0];

  logic                            gated_clk;
  logic                            wake;
  logic                            reset_seen;

  logic                            stage1_valid;
  logic                            stage1_borrow;
  logic [DESC_W-1:0]               stage1_desc;
  logic                            stage2_valid;
  logic [DESC_W-1:0]               stage2_desc;

  logic                            group_pending;
  logic                            borrow_second;
  logic                            borrow_first;
  logic                            table_read;
  logic                            table_update;

  logic                            ram_ce;
  logic [7:0]                      ram_addr;
  logic [127:0]                    ram_wdata;
  logic [127:0]                    ram_rdata;

  logic [FOOTPRINTS-1:0]           member_mask;
  logic [3:0]                      lane_member;
  logic                            member;
  logic                            member_delay;

  logic [STORE_DEPTH-1:0][DESC_W-1:0]     store_desc;
  logic [STORE_DEPTH-1:0][FOOTPRINTS-1:0] store_mask;
  logic [INDEX_W-1:0]              write_index;
  logic [INDEX_W-1:0]              read_index;
  logic [INDEX_W:0]                stored;
  logic [FOOTPRINTS-1:0]           head_mask;
  logic                            push;
  logic                            pop;
  logic                            head_free;
  logic                            from_store;
  logic                            bypass;
  logic                            to_store;
  logic [INDEX_W:0]                held;
  logic                            space_next;

  // Free-running input stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_borrow <= 1'b0;
    end else begin
      stage1_valid <= bc_valid;
      stage1_borrow <= bc_borrow;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (bc_valid) begin
      stage1_desc <= bc_desc;
    end
  end

  // Group-table access handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_pending <= 1'b0;
      group_done <= 1'b0;
    end else begin
      if (group_start) begin
        group_pending <= 1'b1;
      end else if (table_update) begin
        group_pending <= 1'b0;
      end
      group_done <= table_update;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (table_update) begin
      group_rdata <= ram_rdata[32 * access_group[1:0] +: 32] & FOOTPRINT_MASK;
    end
  end

  // Unit clock gate
  //
  // The gated clock also runs through reset, so that the gated flops take
  // their synchronous reset. rst_n must therefore stay low for two cycles.
  // bc_valid enters the wake straight from the port, so that stage1_desc can
  // load. After synthesis that path keeps about 400 ps of slack at SS once the
  // gate's early clock (about 265 ps) is counted.
  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
  end

  assign wake = reset_seen || bc_valid || stage1_valid || stage1_borrow || stage2_valid
             || member_delay || bc_member || in_valid || group_pending;

  bhs_clock_gate u_gate (
    .clk         (clk),
    .enable      (wake),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Borrowed slot pair
  assign borrow_first = stage1_borrow && !borrow_second;
  assign table_read = group_pending && borrow_first;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      borrow_second <= 1'b0;
      table_update <= 1'b0;
    end else begin
      borrow_second <= borrow_first;
      table_update <= table_read;
    end
  end

  // Group table
  //
  // Broadcasts and borrowed slots never share a cycle, so stage 1 alone
  // chooses the address. The write-back merges the new lane into the word
  // read in the cycle before, which the macro still holds at its output.
  assign ram_ce = stage1_valid || table_read || (table_update && access_write);
  assign ram_addr = stage1_valid ? stage1_desc[GROUP_LSB + 2 +: 8] : access_group[GROUP_W-1:2];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign ram_wdata[32 * lane +: 32] = (access_group[1:0] == lane)
                                      ? (access_wdata & FOOTPRINT_MASK)
                                      : ram_rdata[32 * lane +: 32];
  end

  bhs_ram_group u_group (
    .clk   (gated_clk),
    .ce    (ram_ce),
    .we    (table_update),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // Member lookup
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  // stage1_desc holds between broadcasts, so this copy needs no enable.
  always_ff @(posedge gated_clk) begin
    stage2_desc <= stage1_desc;
  end

  // Each lane is tested before the lane select, which keeps the select off the
  // long path from the macro output to the FIFO counters.
  for (genvar lane = 0; lane < 4; lane++) begin : g_member
    assign lane_member[lane] = (ram_rdata[32 * lane +: 32] & FOOTPRINT_MASK) != 32'd0;
  end

  assign member_mask = ram_rdata[32 * stage2_desc[GROUP_LSB +: 2] +: FOOTPRINTS];
  assign member = lane_member[stage2_desc[GROUP_LSB +: 2]];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      member_delay <= 1'b0;
      bc_member <= 1'b0;
    end else begin
      member_delay <= stage2_valid && member;
      bc_member <= member_delay;
    end
  end

  // Queue to the core
  //
  // The head register is loaded from the store, or straight from stage 2 when
  // the store is empty, so a descriptor reaches in_valid three cycles after the
  // broadcast. The head is never empty while the store holds an entry.
  assign push = stage2_valid && member;
  assign pop = in_valid && in_ready;
  assign head_free = !in_valid || pop;
  assign from_store = head_free && stored != '0;
  assign bypass = head_free && stored == '0;
  assign to_store = push && !bypass;

  // Stage 2 writes the store at write_index whether or not the descriptor is a
  // member, which keeps the member test off the data enables. The entry is free
  // because the space flag counts every descriptor in stage 2.
  always_ff @(posedge gated_clk) begin
    if (stage2_valid) begin
      store_desc[write_index] <= stage2_desc;
      store_mask[write_index] <= member_mask;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      stored <= '0;
      in_valid <= 1'b0;
    end else begin
      if (to_store) begin
        write_index <= write_index + 1'b1;
      end
      if (from_store) begin
        read_index <= read_index + 1'b1;
      end
      if (to_store && !from_store) begin
        stored <= stored + 1'b1;
      end else if (from_store && !to_store) begin
        stored <= stored - 1'b1;
      end
      if (head_free) begin
        in_valid <= from_store || push;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (from_store) begin
      in_desc <= store_desc[read_index];
      head_mask <= store_mask[read_index];
    end else if (bypass && stage2_valid) begin
      in_desc <= stage2_desc;
      head_mask <= member_mask;
    end
  end

  assign in_mask = 32'(head_mask);

  // Space flag
  assign held = stored + (INDEX_W + 1)'(in_valid) + (INDEX_W + 1)'(stage1_valid) + (INDEX_W + 1)'(stage2_valid);
  assign space_next = held <= (INDEX_W + 1)'(SPACE_LIMIT);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      bc_space <= 1'b0;
    end else begin
      bc_space <= space_next;
    end
  end

endmodule
