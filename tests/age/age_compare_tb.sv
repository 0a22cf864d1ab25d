// Release 1.0's age unit and the revision's, side by side on random inputs.
// Both must hold the same ages, counts, flags, slot count and late pop copy
// after every clock edge once the first reset is over. The inputs keep the
// queue's timing: the enqueue stage is busy in the cycle before a push shows
// in the push mask, and at times without one, the push mask shows a push one
// cycle before the list's depth rises, and a pop comes one cycle before its
// depth falls. Pops may also come in a strobe cycle, which the hopper never
// does.
module age_compare_tb;
  import bhs_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   resetting = 1'b1;
  logic                   strobe = 1'b0;
  logic [32*10-1:0]       fp_depth = '0;
  logic [31:0]            push_mask = '0;
  logic [31:0]            popping = '0;
  logic [31:0]            planned = '0;
  logic                   enqueue_busy = 1'b0;
  logic                   pop_valid = 1'b0;
  logic [FOOTPRINT_W-1:0] pop_footprint = '0;
  logic                   pop_more = 1'b0;
  logic [7:0]             head_stamp = '0;
  logic [7:0]             threshold = 8'hff;
  logic                   threshold_write = 1'b0;

  logic [7:0]             reference_slot_count;
  logic [31:0]            reference_boosted;
  logic [7:0]             revision_slot_count;
  logic [31:0]            revision_boosted;

  int unsigned cycles;
  int unsigned seed;
  int unsigned cycle = 0;
  int unsigned checked = 0;
  int unsigned strobes = 0;
  int unsigned wraps = 0;
  int unsigned pops = 0;
  int unsigned saturated = 0;
  int unsigned long_waits = 0;
  int unsigned resets = 0;
  int unsigned quiet_phases = 0;
  int unsigned first_pushes = 0;
  logic        quiet = 1'b0;
  int          idle_left = 0;
  logic        empty_before = 1'b0;
  logic        hold_for_strobe = 1'b0;
  int          next_strobe = 20;
  int          reset_left = 20;
  logic        armed = 1'b0;

  bhs_hop_age_release10 u_reference (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .resetting       (resetting),
    .strobe          (strobe),
    .fp_depth        (fp_depth),
    .push_mask       (push_mask),
    .pop_valid       (pop_valid),
    .pop_footprint   (pop_footprint),
    .pop_more        (pop_more),
    .head_stamp      (head_stamp),
    .threshold       (threshold),
    .threshold_write (threshold_write),
    .slot_count      (reference_slot_count),
    .boosted         (reference_boosted)
  );

  bhs_hop_age u_revision (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .resetting       (resetting),
    .strobe          (strobe),
    .fp_depth        (fp_depth),
    .push_mask       (push_mask),
    .pop_valid       (pop_valid),
    .pop_footprint   (pop_footprint),
    .pop_more        (pop_more),
    .enqueue_busy    (enqueue_busy),
    .head_stamp      (head_stamp),
    .threshold       (threshold),
    .threshold_write (threshold_write),
    .slot_count      (revision_slot_count),
    .boosted         (revision_boosted)
  );

  always #5 clk = !clk;

  // Comparison
  task automatic compare(input string what, input logic [31:0] reference, input logic [31:0] revision);
    if (reference !== revision) begin
      $display("age-compare: cycle %0d, %s is %h in release 1.0 and %h in the revision FAIL", cycle, what, reference,
               revision);
      $fatal(1);
    end
  endtask

  always @(negedge clk) begin
    if (armed) begin
      compare("slot_count", 32'(reference_slot_count), 32'(revision_slot_count));
      compare("boosted", reference_boosted, revision_boosted);
      compare("pop_seen", 32'(u_reference.pop_seen), 32'(u_revision.pop_seen));
      compare("popped_footprint", 32'(u_reference.popped_footprint), 32'(u_revision.popped_footprint));
      compare("popped_more", 32'(u_reference.popped_more), 32'(u_revision.popped_more));
      compare("wrap_seen", 32'(u_reference.wrap_seen), 32'(u_revision.wrap_seen));
      for (int f = 0; f < FOOTPRINTS; f++) begin
        compare($sformatf("age[%0d]", f), 32'(u_reference.age[f]), 32'(u_revision.age[f]));
        compare($sformatf("before_last[%0d]", f), 32'(u_reference.before_last[f]), 32'(u_revision.before_last[f]));
        compare($sformatf("before_previous[%0d]", f), 32'(u_reference.before_previous[f]),
                32'(u_revision.before_previous[f]));
        if (u_reference.age[f] == 8'hff) begin
          saturated++;
        end
      end
      checked++;
    end
  end

  // Stimulus
  //
  // A few footprints are popped often and the rest seldom, so that some lists
  // stay queued across wraps and their ages saturate.
  function automatic int unsigned pick_footprint();
    if ($urandom_range(3) != 0) begin
      return $urandom_range(5);
    end
    return $urandom_range(FOOTPRINTS - 1);
  endfunction

  always @(posedge clk) begin
    int unsigned f;
    int depth;

    cycle <= cycle + 1;
    resetting <= !rst_n;

    // reset, now and then
    if (reset_left > 0) begin
      reset_left <= reset_left - 1;
      rst_n <= reset_left == 1;
      if (reset_left == 1) begin
        armed <= 1'b1;
      end
    end else if ($urandom_range(199999) == 0) begin
      reset_left <= $urandom_range(16, 40);
      rst_n <= 1'b0;
      resets <= resets + 1;
    end

    // slot strobes, 16 to 40 cycles apart
    if (next_strobe == 0) begin
      strobe <= 1'b1;
      strobes <= strobes + 1;
      if (u_reference.slot_count == 8'hff) begin
        wraps <= wraps + 1;
      end
      next_strobe <= $urandom_range(15, 39);
    end else begin
      strobe <= 1'b0;
      next_strobe <= next_strobe - 1;
    end

    // quiet phases: pushes stop, the lists drain, and after some idle cycles
    // pushes start again, at times in a strobe cycle
    if (!quiet && $urandom_range(29999) == 0) begin
      quiet <= 1'b1;
      idle_left <= $urandom_range(80);
      quiet_phases <= quiet_phases + 1;
    end else if (quiet && fp_depth == '0 && push_mask == '0 && planned == '0 && popping == '0) begin
      if (idle_left == 0) begin
        quiet <= 1'b0;
        hold_for_strobe <= $urandom_range(1) == 0;
      end else begin
        idle_left <= idle_left - 1;
      end
    end
    empty_before <= fp_depth == '0 && push_mask == '0;
    if (strobe && empty_before && fp_depth == '0 && push_mask != '0) begin
      first_pushes <= first_pushes + 1;
    end

    // pushes: planned a cycle ahead, while the enqueue stage shows busy, then
    // shown in the push mask a cycle before the depth rises
    if (hold_for_strobe && next_strobe == 1) begin
      hold_for_strobe <= 1'b0;
    end
    push_mask <= planned;
    begin
      logic [31:0] plan;
      plan = '0;
      for (int lane = 0; lane < 2; lane++) begin
        if (!quiet && !(hold_for_strobe && next_strobe != 1) && $urandom_range(2) == 0) begin
          f = $urandom_range(FOOTPRINTS - 1);
          if (int'(fp_depth[10 * f +: 10]) + int'(push_mask[f]) + int'(planned[f]) < 256) begin
            plan[f] = 1'b1;
          end
        end
      end
      planned <= plan;
      enqueue_busy <= plan != '0 || planned != '0 || $urandom_range(9) == 0;
    end

    // pops, with a random head stamp: the depth falls one cycle later
    pop_valid <= 1'b0;
    popping <= '0;
    if (quiet ? $urandom_range(1) == 0 : $urandom_range(3) == 0) begin
      f = pick_footprint();
      if (quiet) begin
        for (int g = FOOTPRINTS - 1; g >= 0; g--) begin
          if (int'(fp_depth[10 * g +: 10]) - int'(popping[g]) > 0) begin
            f = g;
          end
        end
      end
      depth = int'(fp_depth[10 * f +: 10]) + int'(push_mask[f]) - int'(popping[f]);
      if (depth != 0) begin
        pop_valid <= 1'b1;
        popping[f] <= 1'b1;
        pop_footprint <= FOOTPRINT_W'(f);
        pop_more <= depth > 1;
        head_stamp <= 8'($urandom);
        pops <= pops + 1;
        if (u_reference.before_previous[f] > 9'd1 || u_reference.before_last[f] > 9'd1) begin
          long_waits <= long_waits + 1;
        end
      end
    end
    for (int g = 0; g < FOOTPRINTS; g++) begin
      fp_depth[10 * g +: 10] <= fp_depth[10 * g +: 10] + 10'(push_mask[g]) - 10'(popping[g]);
    end

    // threshold writes: the register takes the value one cycle after its write strobe
    threshold_write <= $urandom_range(499) == 0;
    if (threshold_write) begin
      threshold <= 8'($urandom);
    end
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000000;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    repeat (cycles) @(posedge clk);
    $display("age-compare  %0d strobes, %0d wraps, %0d pops (%0d with a head pushed before a wrap), %0d resets",
             strobes, wraps, pops, long_waits, resets);
    $display("age-compare  %0d saturated ages seen in compared cycles, %0d quiet phases, %0d first pushes in a strobe cycle",
             saturated, quiet_phases, first_pushes);
    if (checked == 0 || wraps < 2 || saturated == 0 || long_waits == 0 || resets == 0 || first_pushes == 0) begin
      $display("age-compare: the random inputs did not reach every case FAIL");
      $fatal(1);
    end
    $display("age-compare: %0d cycles equal in every register PASS", checked);
    $finish;
  end

endmodule
