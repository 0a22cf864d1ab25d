// Hopper queue core.
//
// Allocate stores each member descriptor once with its pending bitmap, enqueue pushes a pointer node onto every
// member footprint's list two at a time, and the copy engine pops the dwell footprint's list once a cycle, releasing
// a descriptor when its bitmap empties. Each unit runs on its own coarse clock gate, opened by registered work flags,
// except the credit counter, which must see every credit pulse.
module bhs_hop_queue
  import bhs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   in_valid,
  input  logic [DESC_W-1:0]      in_desc,
  input  logic [31:0]            in_mask,
  output logic                   in_ready,

  input  logic                   dwell_start,
  input  logic                   dwell_idle,
  input  logic [FOOTPRINT_W-1:0] dwell_footprint,
  input  logic [9:0]             dwell_limit,
  input  logic                   dwell_stop,

  output logic [32*10-1:0]       fp_depth,
  output logic [31:0]            push_mask,

  output logic                   copy_valid,
  output logic [FOOTPRINT_W-1:0] copy_footprint,
  output logic [DESC_W-1:0]      copy_desc,
  input  logic                   copy_credit,

  output logic                   tok_valid,
  output logic [HANDLE_W-1:0]    tok_handle,
  input  logic                   tok_ready,

  output logic [8:0]             desc_free,
  output logic [9:0]             node_free,
  output logic [5:0]             credits,
  output logic [31:0]            copy_count,
  output logic [31:0]            release_count
);

  localparam int RELEASE_DEPTH_W = 4;

  // gated clocks
  logic resetting;
  logic alloc_clk;
  logic enqueue_clk;
  logic footprint_clk;
  logic pool_clk;
  logic copy_clk;
  logic release_clk;

  // allocate
  logic alloc_waiting;
  logic alloc_busy;
  logic granted;
  logic [SLOT_W-1:0] granted_slot;
  logic [31:0] granted_mask;
  logic [5:0] granted_count;
  logic [1:0] desc_write_en;
  logic [6:0] desc_write_addr;
  logic [DESC_W-1:0] desc_write_data;
  logic [1:0] alloc_bitmap_en;
  logic [5:0] alloc_bitmap_addr;
  logic [63:0] alloc_bitmap_data;
  logic [63:0] alloc_bitmap_mask;

  // enqueue and lists
  logic enqueue_ready;
  logic enqueue_busy;
  logic [1:0] push_valid;
  logic [1:0][FOOTPRINT_W-1:0] push_footprint;
  logic [SLOT_W-1:0] push_slot;
  logic [1:0][7:0] node_pick;
  logic [1:0] bank_ready;
  logic prefer_one;
  logic pool_busy;
  logic [1:0] node_write_en;
  logic [1:0][6:0] node_write_addr;
  logic [1:0][63:0] node_write_data;
  logic [1:0][63:0] node_write_mask;

  // copy
  logic [NODE_W-1:0] start_head;
  logic start_nonempty;
  logic [NODE_W-1:0] select_head;
  logic select_nonempty;
  logic select_multiple;
  logic [15:0] look_group;
  logic [31:0] look_member;
  logic look_bank;
  logic pop_valid;
  logic [FOOTPRINT_W-1:0] pop_footprint;
  logic [NODE_W-1:0] pop_next;
  logic pop_pending;
  logic [1:0] node_read_en;
  logic [6:0] node_read_addr;
  logic [1:0][63:0] node_read_data;
  logic [1:0] desc_read_en;
  logic [6:0] desc_read_addr;
  logic [1:0][63:0] desc_read_data;
  logic [1:0] bitmap_read_en;
  logic [5:0] bitmap_read_addr;
  logic [1:0][63:0] bitmap_read_data;
  logic [1:0] port_busy;
  logic [1:0] writeback_en;
  logic [5:0] writeback_addr;
  logic [63:0] writeback_data;
  logic [63:0] writeback_mask;
  logic credit_available;
  logic [RELEASE_DEPTH_W:0] queue_count;
  logic node_free_valid;
  logic [NODE_W-1:0] node_free_index;
  logic release_valid;
  logic [HANDLE_W-1:0] release_handle;
  logic [SLOT_W-1:0] release_slot;
  logic copy_busy;
  logic release_busy;

  assign resetting = !rst_n;

  // coarse clock gates, all open during reset so that the synchronous reset reaches every flop
  bhs_clock_gate u_alloc_gate (
    .clk         (clk),
    .enable      (resetting || alloc_busy),
    .test_enable (scan_en),
    .gated_clk   (alloc_clk)
  );

  bhs_clock_gate u_enqueue_gate (
    .clk         (clk),
    .enable      (resetting || alloc_waiting || enqueue_busy),
    .test_enable (scan_en),
    .gated_clk   (enqueue_clk)
  );

  bhs_clock_gate u_footprint_gate (
    .clk         (clk),
    .enable      (resetting || push_valid != 2'b00 || pop_pending),
    .test_enable (scan_en),
    .gated_clk   (footprint_clk)
  );

  bhs_clock_gate u_pool_gate (
    .clk         (clk),
    .enable      (resetting || alloc_waiting || pool_busy),
    .test_enable (scan_en),
    .gated_clk   (pool_clk)
  );

  bhs_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (resetting || copy_busy),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  bhs_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (resetting || release_busy),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  // units
  bhs_hop_alloc u_alloc (
    .clk               (alloc_clk),
    .rst_n             (rst_n),
    .in_valid          (in_valid),
    .in_desc           (in_desc),
    .in_mask           (in_mask),
    .in_ready          (in_ready),
    .port_busy         (port_busy),
    .node_free         (node_free),
    .enqueue_ready     (enqueue_ready),
    .slot_free_valid   (release_valid),
    .slot_free         (release_slot),
    .desc_write_en     (desc_write_en),
    .desc_write_addr   (desc_write_addr),
    .desc_write_data   (desc_write_data),
    .bitmap_write_en   (alloc_bitmap_en),
    .bitmap_write_addr (alloc_bitmap_addr),
    .bitmap_write_data (alloc_bitmap_data),
    .bitmap_write_mask (alloc_bitmap_mask),
    .granted           (granted),
    .granted_slot      (granted_slot),
    .granted_mask      (granted_mask),
    .granted_count     (granted_count),
    .waiting           (alloc_waiting),
    .desc_free         (desc_free),
    .busy              (alloc_busy)
  );

  bhs_hop_enqueue u_enqueue (
    .clk            (enqueue_clk),
    .rst_n          (rst_n),
    .load           (granted),
    .load_slot      (granted_slot),
    .load_mask      (granted_mask),
    .load_count     (granted_count),
    .ready          (enqueue_ready),
    .bank_ready     (bank_ready),
    .prefer_one     (prefer_one),
    .push_valid     (push_valid),
    .push_footprint (push_footprint),
    .push_slot      (push_slot),
    .push_mask      (push_mask),
    .busy           (enqueue_busy)
  );

  bhs_hop_node_pool u_node_pool (
    .clk           (pool_clk),
    .rst_n         (rst_n),
    .take          (push_valid),
    .free_valid    (node_free_valid),
    .free_node     (node_free_index),
    .reserve       (granted),
    .reserve_count (granted_count),
    .pick          (node_pick),
    .bank_ready    (bank_ready),
    .prefer_one    (prefer_one),
    .node_free     (node_free),
    .busy          (pool_busy)
  );

  bhs_hop_footprints u_footprints (
    .clk              (footprint_clk),
    .rst_n            (rst_n),
    .push_valid       (push_valid),
    .push_footprint   (push_footprint),
    .push_slot        (push_slot),
    .pick             (node_pick),
    .node_write_en    (node_write_en),
    .node_write_addr  (node_write_addr),
    .node_write_data  (node_write_data),
    .node_write_mask  (node_write_mask),
    .pop_valid        (pop_valid),
    .pop_footprint    (pop_footprint),
    .pop_next         (pop_next),
    .start_footprint  (dwell_footprint),
    .start_head       (start_head),
    .start_nonempty   (start_nonempty),
    .select_head      (select_head),
    .select_nonempty  (select_nonempty),
    .select_multiple  (select_multiple),
    .look_group       (look_group),
    .look_member      (look_member),
    .look_bank        (look_bank),
    .fp_depth         (fp_depth)
  );

  bhs_hop_copy #(
    .RELEASE_DEPTH_W (RELEASE_DEPTH_W)
  ) u_copy (
    .clk              (copy_clk),
    .rst_n            (rst_n),
    .dwell_start      (dwell_start),
    .dwell_idle       (dwell_idle),
    .dwell_footprint  (dwell_footprint),
    .dwell_limit      (dwell_limit),
    .dwell_stop       (dwell_stop),
    .start_head       (start_head),
    .start_nonempty   (start_nonempty),
    .select_head      (select_head),
    .select_nonempty  (select_nonempty),
    .select_multiple  (select_multiple),
    .look_group       (look_group),
    .look_member      (look_member),
    .look_bank        (look_bank),
    .pop_valid        (pop_valid),
    .pop_footprint    (pop_footprint),
    .pop_next         (pop_next),
    .pop_pending      (pop_pending),
    .node_read_en     (node_read_en),
    .node_read_addr   (node_read_addr),
    .node_read_data   (node_read_data),
    .desc_read_en     (desc_read_en),
    .desc_read_addr   (desc_read_addr),
    .desc_read_data   (desc_read_data),
    .bitmap_read_en   (bitmap_read_en),
    .bitmap_read_addr (bitmap_read_addr),
    .bitmap_read_data (bitmap_read_data),
    .port_busy        (port_busy),
    .writeback_en     (writeback_en),
    .writeback_addr   (writeback_addr),
    .writeback_data   (writeback_data),
    .writeback_mask   (writeback_mask),
    .credit_available (credit_available),
    .queue_count      (queue_count),
    .node_free_valid  (node_free_valid),
    .node_free        (node_free_index),
    .release_valid    (release_valid),
    .release_handle   (release_handle),
    .release_slot     (release_slot),
    .copy_valid       (copy_valid),
    .copy_footprint   (copy_footprint),
    .copy_desc        (copy_desc),
    .copy_count       (copy_count),
    .busy             (copy_busy)
  );

  bhs_hop_credit u_credit (
    .clk              (clk),
    .rst_n            (rst_n),
    .copy_credit      (copy_credit),
    .take             (pop_valid),
    .credits          (credits),
    .credit_available (credit_available)
  );

  bhs_hop_release_queue #(
    .DEPTH_W (RELEASE_DEPTH_W)
  ) u_release_queue (
    .clk           (release_clk),
    .rst_n         (rst_n),
    .push_valid    (release_valid),
    .push_handle   (release_handle),
    .tok_valid     (tok_valid),
    .tok_handle    (tok_handle),
    .tok_ready     (tok_ready),
    .count         (queue_count),
    .release_count (release_count),
    .busy          (release_busy)
  );

  // bitmap write ports: a copy write-back owns its bank's port in the cycle after its issue
  logic [1:0] bitmap_write_en;
  logic [1:0][5:0] bitmap_write_addr;
  logic [1:0][63:0] bitmap_write_data;
  logic [1:0][63:0] bitmap_write_mask;

  for (genvar b = 0; b < 2; b++) begin : g_bitmap_port
    assign bitmap_write_en[b] = port_busy[b] ? writeback_en[b] : alloc_bitmap_en[b];
    assign bitmap_write_addr[b] = port_busy[b] ? writeback_addr : alloc_bitmap_addr;
    assign bitmap_write_data[b] = port_busy[b] ? writeback_data : alloc_bitmap_data;
    assign bitmap_write_mask[b] = port_busy[b] ? writeback_mask : alloc_bitmap_mask;
  end

  // descriptors, bank = slot[7]
  bhs_rf_128x64 u_desc0 (
    .clk        (clk),
    .read_en    (desc_read_en[0]),
    .read_addr  (desc_read_addr),
    .read_data  (desc_read_data[0]),
    .write_en   (desc_write_en[0]),
    .write_addr (desc_write_addr),
    .write_data (desc_write_data),
    .write_mask ({64{1'b1}})
  );

  bhs_rf_128x64 u_desc1 (
    .clk        (clk),
    .read_en    (desc_read_en[1]),
    .read_addr  (desc_read_addr),
    .read_data  (desc_read_data[1]),
    .write_en   (desc_write_en[1]),
    .write_addr (desc_write_addr),
    .write_data (desc_write_data),
    .write_mask ({64{1'b1}})
  );

  // pending bitmaps, bank = slot[7], two slots a word
  bhs_rf_64x64 u_bits0 (
    .clk        (clk),
    .read_en    (bitmap_read_en[0]),
    .read_addr  (bitmap_read_addr),
    .read_data  (bitmap_read_data[0]),
    .write_en   (bitmap_write_en[0]),
    .write_addr (bitmap_write_addr[0]),
    .write_data (bitmap_write_data[0]),
    .write_mask (bitmap_write_mask[0])
  );

  bhs_rf_64x64 u_bits1 (
    .clk        (clk),
    .read_en    (bitmap_read_en[1]),
    .read_addr  (bitmap_read_addr),
    .read_data  (bitmap_read_data[1]),
    .write_en   (bitmap_write_en[1]),
    .write_addr (bitmap_write_addr[1]),
    .write_data (bitmap_write_data[1]),
    .write_mask (bitmap_write_mask[1])
  );

  // pointer nodes, bank = node[8], two nodes a word
  bhs_rf_128x64 u_node0 (
    .clk        (clk),
    .read_en    (node_read_en[0]),
    .read_addr  (node_read_addr),
    .read_data  (node_read_data[0]),
    .write_en   (node_write_en[0]),
    .write_addr (node_write_addr[0]),
    .write_data (node_write_data[0]),
    .write_mask (node_write_mask[0])
  );

  bhs_rf_128x64 u_node1 (
    .clk        (clk),
    .read_en    (node_read_en[1]),
    .read_addr  (node_read_addr),
    .read_data  (node_read_data[1]),
    .write_en   (node_write_en[1]),
    .write_addr (node_write_addr[1]),
    .write_data (node_write_data[1]),
    .write_mask (node_write_mask[1])
  );

  // Checks wait for the first reset, because simulation may start from any state.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // allocate never writes a bank whose port a write-back holds
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert ((port_busy & alloc_bitmap_en) == 2'b00);
    end
  end

  // A waiting descriptor must never cost a copy cycle. With a head, a credit and room for every token in flight,
  // the copy engine pops whatever allocate does.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(pop_pending && !dwell_start && !dwell_stop && credit_available && !pop_valid
                && queue_count + (RELEASE_DEPTH_W+1)'(port_busy != 2'b00) + (RELEASE_DEPTH_W+1)'(release_valid)
                   < (RELEASE_DEPTH_W+1)'(1 << RELEASE_DEPTH_W)));
    end
  end

endmodule
