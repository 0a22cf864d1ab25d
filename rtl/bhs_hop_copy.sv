// Copy engine.
//
// While a dwell is active we pop the dwell footprint's list once a cycle: the head node's word gives the descriptor
// slot and, with the node's successor flag, the next node, which is read in the same cycle. The slot addresses the
// descriptor and the pending bitmap, whose half is cleared for the footprint and written back in the next cycle,
// unless it emptied, in which case the slot is freed and a release token is queued. The head node is read in the
// dwell_start cycle, so the first copy leaves three cycles after it.
module bhs_hop_copy
  import bhs_pkg::*;
#(
  parameter int RELEASE_DEPTH_W = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     dwell_start,
  input  logic                     dwell_idle,
  input  logic [FOOTPRINT_W-1:0]   dwell_footprint,
  input  logic [9:0]               dwell_limit,
  input  logic                     dwell_stop,

  input  logic [NODE_W-1:0]        start_head,
  input  logic                     start_nonempty,
  input  logic [NODE_W-1:0]        select_head,
  input  logic                     select_nonempty,
  input  logic                     select_multiple,
  output logic [15:0]              look_group,
  output logic [31:0]              look_member,
  input  logic                     look_bank,
  output logic                     pop_valid,
  output logic [FOOTPRINT_W-1:0]   pop_footprint,
  output logic [NODE_W-1:0]        pop_next,
  output logic                     pop_pending,

  output logic [1:0]               node_read_en,
  output logic [6:0]               node_read_addr,
  input  logic [1:0][63:0]         node_read_data,
  output logic [1:0]               desc_read_en,
  output logic [6:0]               desc_read_addr,
  input  logic [1:0][63:0]         desc_read_data,
  output logic [1:0]               bitmap_read_en,
  output logic [5:0]               bitmap_read_addr,
  input  logic [1:0][63:0]         bitmap_read_data,

  output logic [1:0]               port_busy,
  output logic [1:0]               writeback_en,
  output logic [5:0]               writeback_addr,
  output logic [63:0]              writeback_data,
  output logic [63:0]              writeback_mask,

  input  logic                     credit_available,
  input  logic [RELEASE_DEPTH_W:0] queue_count,

  output logic                     node_free_valid,
  output logic [NODE_W-1:0]        node_free,
  output logic                     release_valid,
  output logic [HANDLE_W-1:0]      release_handle,
  output logic [SLOT_W-1:0]        release_slot,

  output logic                     copy_valid,
  output logic [FOOTPRINT_W-1:0]   copy_footprint,
  output logic [DESC_W-1:0]        copy_desc,
  output logic [31:0]              copy_count,
  output logic                     busy
);

  localparam int RELEASE_DEPTH = 1 << RELEASE_DEPTH_W;

  // dwell
  logic active;
  logic [FOOTPRINT_W-1:0] footprint;
  logic unlimited;
  logic [9:0] remaining;

  // pointer chase
  logic [NODE_W-1:0] look_node;
  logic look_valid;
  logic look_fresh;
  logic [23:0] look_hold;
  logic [63:0] node_bank_word;
  logic [23:0] node_half;
  logic [7:0] node_stamp;
  logic [23:0] node_word;
  logic [SLOT_W-1:0] look_slot;
  logic [NODE_W-1:0] next_node;
  logic read;
  logic [NODE_W-1:0] read_node;

  // issue
  logic room;
  logic issue;

  // bitmap stage
  logic bitmap_valid;
  logic [SLOT_W-1:0] bitmap_slot;
  logic [FOOTPRINT_W-1:0] bitmap_footprint;
  logic [63:0] bitmap_word;
  logic [31:0] bitmap_half;
  logic [31:0] bitmap_left;
  logic bitmap_empty;
  logic [DESC_W-1:0] desc_word;

  // Regfile read data is defined only in the cycle after a read, so the head node word is kept in flops while the
  // copy waits for a credit or for room.
  assign node_bank_word = node_read_data[look_node[8]];
  assign node_half = look_node[0] ? node_bank_word[55:32] : node_bank_word[23:0];
  assign node_stamp = look_node[0] ? node_bank_word[63:56] : node_bank_word[31:24];
  assign node_word = look_fresh ? node_half : look_hold;
  assign look_slot = node_word[7:0];
  assign next_node = look_bank ? {1'b1, node_word[23:16]} : {1'b0, node_word[15:8]};

  // room for the copy issued now and those in the bitmap and release stages
  assign room = queue_count + (RELEASE_DEPTH_W+1)'(bitmap_valid) + (RELEASE_DEPTH_W+1)'(release_valid)
                < (RELEASE_DEPTH_W+1)'(RELEASE_DEPTH);
  assign issue = active && !dwell_start && !dwell_stop && look_valid && credit_available && room;

  // Node read: new dwell head, successor, or head after the list ran dry. The depth flags count a node from the
  // cycle after its write, so every node read here has been written since reset.
  always_comb begin
    if (dwell_start) begin
      read = !dwell_idle && start_nonempty;
      read_node = start_head;
    end else if (issue) begin
      read = select_multiple;
      read_node = next_node;
    end else begin
      read = active && !dwell_stop && !look_valid && select_nonempty;
      read_node = select_head;
    end
  end

  assign node_read_en[0] = read && !read_node[8];
  assign node_read_en[1] = read && read_node[8];
  assign node_read_addr = read_node[7:1];

  // descriptor and bitmap reads
  assign desc_read_en[0] = issue && !look_slot[7];
  assign desc_read_en[1] = issue && look_slot[7];
  assign desc_read_addr = look_slot[6:0];
  assign bitmap_read_en = desc_read_en;
  assign bitmap_read_addr = look_slot[6:1];

  assign pop_valid = issue;
  assign pop_footprint = footprint;
  assign pop_next = next_node;
  assign pop_pending = active && look_valid;

  // Clear the footprint's bit and write the half back unless it emptied. No forwarding is needed: a read of a word
  // whose other half is written in the same cycle returns the old word, but each write-back touches its own half
  // only, and one descriptor is never read again within two cycles of its write-back.
  assign bitmap_word = bitmap_read_data[bitmap_slot[7]];
  assign bitmap_half = bitmap_slot[0] ? bitmap_word[63:32] : bitmap_word[31:0];
  assign bitmap_left = bitmap_half & ~(32'd1 << bitmap_footprint);
  assign bitmap_empty = bitmap_left == '0;

  assign port_busy[0] = bitmap_valid && !bitmap_slot[7];
  assign port_busy[1] = bitmap_valid && bitmap_slot[7];
  assign writeback_en = port_busy & {2{!bitmap_empty}};
  assign writeback_addr = bitmap_slot[6:1];
  assign writeback_data = {bitmap_left, bitmap_left};
  assign writeback_mask = bitmap_slot[0] ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};

  assign desc_word = desc_read_data[bitmap_slot[7]];

  // the popped node returns to its pool in the bitmap stage
  assign node_free_valid = bitmap_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      look_valid <= 1'b0;
      look_fresh <= 1'b0;
      bitmap_valid <= 1'b0;
      copy_valid <= 1'b0;
      copy_footprint <= '0;
      release_valid <= 1'b0;
      copy_count <= '0;
    end else begin
      if (dwell_start) begin
        active <= !dwell_idle;
      end else if (dwell_stop || (issue && !unlimited && remaining == 10'd1)) begin
        // the dwell ends with the copy that reaches its limit
        active <= 1'b0;
      end
      look_valid <= read || (look_valid && !issue && !dwell_start);
      look_fresh <= read;
      bitmap_valid <= issue;
      copy_valid <= bitmap_valid;
      if (bitmap_valid) begin
        copy_footprint <= bitmap_footprint;
      end
      release_valid <= bitmap_valid && bitmap_empty;
      if (bitmap_valid) begin
        copy_count <= copy_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dwell_start) begin
      footprint <= dwell_footprint;
      unlimited <= dwell_limit == '0;
      remaining <= dwell_limit;
    end else if (issue) begin
      remaining <= remaining - 10'd1;
    end
    // the successor flag lookup gets its select decoded a cycle ahead
    if (read) begin
      look_node <= read_node;
      look_group <= 16'd1 << read_node[8:5];
      look_member <= 32'd1 << read_node[4:0];
    end
    if (look_fresh) begin
      look_hold <= node_half;
    end
    if (issue) begin
      bitmap_slot <= look_slot;
      bitmap_footprint <= footprint;
      node_free <= look_node;
    end
    if (bitmap_valid) begin
      copy_desc <= desc_word;
      release_handle <= desc_word[HANDLE_LSB +: HANDLE_W];
      release_slot <= bitmap_slot;
    end
  end

  assign busy = dwell_start || dwell_stop || active || look_fresh || bitmap_valid || copy_valid || release_valid;

  // Checks wait for the first reset, because simulation may start from any state.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // a footprint's pending bit is cleared once, and only written nodes are read
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(bitmap_valid && !bitmap_half[bitmap_footprint]));
      assert (!(look_fresh && node_stamp != '0));
    end
  end

endmodule
