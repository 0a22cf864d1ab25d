// Hopper dwell unit.
// A slot strobe takes the allowed mask of its plan entry from flops, starts the
// three-cycle pick and reports the result to the beamformer and the queue core in
// the fourth cycle. After every strobe the entry of the announced next slot is read
// from the active plan, and entry 0 of both plans is kept in flops, so a restart by
// slot_sync or a plan swap finds its entry without a read. Register accesses use a
// plan memory in the cycles that these reads leave free. The slot registers and
// the access registers each run on a clock gate of their own.
module bhs_hop_dwell
  import bhs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      ss_valid,
  input  logic [PLAN_INDEX_W-1:0]   ss_index,
  input  logic [PLAN_INDEX_W-1:0]   ss_next,

  output logic                      bf_valid,
  output logic [FOOTPRINT_W-1:0]    bf_footprint,
  output logic                      bf_idle,

  input  logic [32*10-1:0]          fp_depth,
  input  logic [31:0]               push_mask,
  output logic                      dwell_start,
  output logic                      dwell_idle,
  output logic [FOOTPRINT_W-1:0]    dwell_footprint,
  output logic [9:0]                dwell_limit,
  output logic                      dwell_stop,

  input  logic                      plan_start,
  input  logic                      access_write,
  input  logic [8:0]                access_addr,
  input  logic [31:0]               access_wdata,
  output logic                      plan_done,
  output logic [31:0]               plan_rdata,

  input  logic                      arm_write,
  input  logic                      arm_value,
  output logic                      swap_armed,
  output logic                      active_plan
);

  // plan entry: [31:0] allowed footprints, [41:32] copy limit
  localparam int ENTRY_W = 42;

  localparam logic [32:0] FOOTPRINT_ONES = (33'd1 << FOOTPRINTS) - 33'd1;
  localparam logic [31:0] FOOTPRINT_MASK = FOOTPRINT_ONES[31:0];

  logic                            slot_clk;
  logic                            access_clk;
  logic                            reset_seen;
  logic                            zero_capture;
  logic                            pick_second;
  logic                            pick_third;
  logic [FOOTPRINT_W-1:0]          pick_footprint;
  logic                            pick_idle;

  logic                            arm_now;
  logic                            swap;
  logic                            active_next;
  logic [ENTRY_W-1:0]              slot_entry;
  logic [1:0][ENTRY_W-1:0]         zero_entry;
  logic [ENTRY_W-1:0]              next_entry;
  logic [PLAN_INDEX_W-1:0]         next_index;

  logic                            access_plan;
  logic [PLAN_INDEX_W-1:0]         access_entry;
  logic                            access_word;
  logic                            access_pending;
  logic                            access_read;
  logic                            access_second;
  logic                            access_finish;
  logic                            write_lands;
  logic [ENTRY_W-1:0]              access_old;
  logic [ENTRY_W-1:0]              merged;

  logic [1:0]                      fetch_here;
  logic [1:0]                      ram_ce;
  logic [1:0]                      ram_we;
  logic [1:0][PLAN_INDEX_W-1:0]    ram_addr;
  // bits 63:42 of a plan word are never written with anything but 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][63:0]                ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Reset tracking
  //
  // reset_seen keeps the estimate clock running through reset, and also reads
  // entry 0 of both plans, so the copies are loaded in the first cycle after it.
  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_capture <= 1'b0;
    end else begin
      zero_capture <= reset_seen;
    end
  end

  // Clock gates
  //
  // The slot gate opens in the strobe cycle, for the report and the read-ahead
  // in the fourth cycle, and through reset for the report's reset values.
  // ss_valid reaches it straight from the port, as it does the pick's sample
  // gate. The access gate opens while a plan access is pending and for the
  // capture of entry 0 after reset.
  bhs_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (reset_seen || ss_valid || pick_third),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  bhs_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (zero_capture || access_pending),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  // Strobe pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_second <= 1'b0;
      pick_third <= 1'b0;
    end else begin
      pick_second <= ss_valid;
      pick_third <= pick_second;
    end
  end

  // Plan swap
  //
  // A SWAP_ARM write in the strobe cycle counts before the swap decision.
  assign arm_now = arm_write ? arm_value : swap_armed;
  assign swap = ss_valid && ss_index == '0 && arm_now;
  assign active_next = active_plan ^ swap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_armed <= 1'b0;
      active_plan <= 1'b0;
    end else begin
      swap_armed <= arm_now && !swap;
      active_plan <= active_next;
    end
  end

  // Entry of the starting slot
  //
  // Slot starts are at least 16 cycles apart, and a slot with a non-zero index
  // always follows the strobe that announced it, so next_entry has been read by then.
  assign slot_entry = (ss_index == '0) ? zero_entry[active_next] : next_entry;

  // Pick
  bhs_hop_pick u_pick (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .resetting (reset_seen),
    .sample    (ss_valid),
    .advance   (pick_second),
    .allowed   (slot_entry[31:0]),
    .fp_depth  (fp_depth),
    .push_mask (push_mask),
    .footprint (pick_footprint),
    .idle      (pick_idle)
  );

  // Report
  //
  // The beamformer port has registers of its own, because the queue core's
  // footprint select loads the dwell copy heavily.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bf_valid <= 1'b0;
      dwell_start <= 1'b0;
    end else begin
      bf_valid <= pick_third;
      dwell_start <= pick_third;
    end
  end

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      bf_footprint <= '0;
      bf_idle <= 1'b1;
    end else if (pick_third) begin
      bf_footprint <= pick_footprint;
      bf_idle <= pick_idle;
    end
  end

  always_ff @(posedge slot_clk) begin
    if (pick_third) begin
      dwell_footprint <= pick_footprint;
      dwell_idle <= pick_idle;
    end
  end

  always_ff @(posedge slot_clk) begin
    if (ss_valid) begin
      dwell_limit <= slot_entry[41:32];
    end
  end

  assign dwell_stop = ss_valid;

  // Read-ahead of the next entry
  always_ff @(posedge slot_clk) begin
    if (ss_valid) begin
      next_index <= ss_next;
    end
  end

  always_ff @(posedge slot_clk) begin
    if (pick_third) begin
      next_entry <= ram_rdata[active_plan][ENTRY_W-1:0];
    end
  end

  // Register access
  //
  // The word is read first and written back merged in a later cycle, which
  // waits out a strobe cycle. A swap is thus always made before the write is
  // judged, and a write never reaches the plan that is active.
  assign access_plan = access_addr[8];
  assign access_entry = access_addr[7:1];
  assign access_word = access_addr[0];
  assign access_old = ram_rdata[access_plan][ENTRY_W-1:0];
  assign access_read = access_pending && !access_second && !reset_seen && !fetch_here[access_plan];
  assign access_finish = access_second && !(access_write && ss_valid);
  assign write_lands = access_finish && access_write && access_plan != active_plan;

  always_comb begin
    if (access_word) begin
      merged = {access_wdata[9:0], access_old[31:0]};
    end else begin
      merged = {access_old[41:32], access_wdata & FOOTPRINT_MASK};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_second <= 1'b0;
      plan_done <= 1'b0;
    end else begin
      if (plan_start) begin
        access_pending <= 1'b1;
      end else if (access_finish) begin
        access_pending <= 1'b0;
      end
      access_second <= access_read || (access_second && !access_finish);
      plan_done <= access_finish;
    end
  end

  always_ff @(posedge access_clk) begin
    if (access_second && !access_write) begin
      if (access_word) begin
        plan_rdata <= {22'd0, access_old[41:32]};
      end else begin
        plan_rdata <= access_old[31:0] & FOOTPRINT_MASK;
      end
    end
  end

  // Entry 0 of both plans
  for (genvar p = 0; p < 2; p++) begin : g_zero
    always_ff @(posedge access_clk) begin
      if (zero_capture) begin
        zero_entry[p] <= ram_rdata[p][ENTRY_W-1:0];
      end else if (write_lands && access_plan == p && access_entry == '0) begin
        zero_entry[p] <= merged;
      end
    end
  end

  // Plan memories
  for (genvar p = 0; p < 2; p++) begin : g_port
    assign fetch_here[p] = pick_second && active_plan == p;
    assign ram_we[p] = write_lands && access_plan == p;
    assign ram_ce[p] = reset_seen || fetch_here[p] || ram_we[p] || (access_read && access_plan == p);

    always_comb begin
      if (reset_seen) begin
        ram_addr[p] = '0;
      end else if (fetch_here[p]) begin
        ram_addr[p] = next_index;
      end else begin
        ram_addr[p] = access_entry;
      end
    end
  end

  bhs_ram_plan u_plan0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata ({22'd0, merged}),
    .rdata (ram_rdata[0])
  );

  bhs_ram_plan u_plan1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata ({22'd0, merged}),
    .rdata (ram_rdata[1])
  );

endmodule
