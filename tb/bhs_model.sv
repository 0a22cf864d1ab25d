// Reference model and scoreboard of bhs_top, fed from the ports alone
module bhs_model
  import bhs_pkg::*;
(
  input logic         clk,
  input logic         reg_clk,
  input logic         rst_n,
  input logic         reg_rst_n,
  input logic         bm_valid,
  input logic [63:0]  bm_desc,
  input logic         bm_ready,
  input logic         bm_count_valid,
  input logic [3:0]   bm_count,
  input logic         rel_valid,
  input logic [15:0]  rel_handle,
  input logic         rel_ready,
  input logic [7:0]   copy_valid,
  input logic [39:0]  copy_footprint,
  input logic [511:0] copy_desc,
  input logic [7:0]   copy_credit,
  input logic [7:0]   bf_valid,
  input logic [39:0]  bf_footprint,
  input logic [7:0]   bf_idle,
  input logic         slot_sync,
  input logic         reg_req,
  input logic         reg_write,
  input logic [15:0]  reg_addr,
  input logic [31:0]  reg_wdata,
  input logic         reg_ack,
  input logic [31:0]  reg_rdata
);

  // timing at the ports
  localparam int REPORT_DELAY = 4;
  localparam int WINDOW_START = 7;
  localparam int FIRST_COPY_LIMIT = 10;
  localparam int POP_DELAY = 3;
  localparam int PUSH_EARLIEST = 8;
  localparam int PUSH_LATEST = 24;
  localparam int QUEUED_DELAY = 20;
  localparam int CREDIT_DELAY = 6;
  localparam int RESET_ENTRY = 12;
  localparam int READY_AFTER_RESET = 32;
  localparam int ACK_TIMEOUT = 32;
  localparam int MIN_SLOT = 16;

  // sizes
  localparam int MAX_DESC = 65536;
  localparam int LIST_DEPTH = 512;
  localparam int PENDING_DEPTH = 1024;
  localparam int SLOTS_PER_HOPPER = 256;
  localparam int USABLE_NODES = 512 - 2 * FOOTPRINTS;
  localparam int HISTORY = 32;
  localparam int SAMPLE_RING = 4;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam logic [31:0] FOOTPRINT_MASK = (FOOTPRINTS >= 32) ? 32'hffff_ffff : ((32'd1 << FOOTPRINTS) - 32'd1);

  // bench controls
  bit offering;
  bit measuring;

  // results
  int errors;
  int bench_faults;
  int outstanding;
  int accepted_total;
  int tokens_total;
  int copies_total;
  int exact_picks;
  int bounded_picks;
  int unchecked_picks;
  int first_copy_checks;
  int limit_checks;
  int tied_picks;
  longint window_cycles;
  longint window_accepts;
  longint window_copies;
  longint window_opportunities;
  int first_copy_worst;
  int first_copy_dwells;
  longint window_first_miss;

  longint cycle;

  function automatic void mismatch(input string text);
    errors++;
    if (errors <= 40)
      $display("MISMATCH cycle %0d: %s", cycle, text);
  endfunction

  function automatic void bench_fault(input string text);
    bench_faults++;
    if (bench_faults <= 20)
      $display("BENCH FAULT cycle %0d: %s", cycle, text);
  endfunction

  function automatic int ones(input logic [31:0] value);
    int count = 0;
    for (int i = 0; i < 32; i++)
      count += int'(value[i]);
    return count;
  endfunction

  // core domain state: 0 up, 1 entering reset, 2 held in reset, 3 waiting for bm_ready
  int core_state;
  longint reset_fall;
  longint reset_rise;

  // descriptor records
  logic [63:0] rec_desc [MAX_DESC];
  longint      rec_accept [MAX_DESC];
  logic [31:0] rec_mask [MAX_DESC][HOPPERS];
  logic [31:0] rec_left [MAX_DESC][HOPPERS];
  int          rec_count [MAX_DESC];
  int          rec_tokens [MAX_DESC];
  int          rec_done [MAX_DESC];
  bit          rec_live [MAX_DESC];
  int          next_record;
  int          handle_record [65536];

  // pending counts
  int     count_record [64];
  longint count_cycle [64];
  int     count_read;
  int     count_write;

  // tokens, checked three cycles late so that the pops behind them are known
  logic [15:0] token_handle [64];
  longint      token_cycle [64];
  int          token_read;
  int          token_write;

  // pointer lists per hopper and footprint
  int list_record [HOPPERS][32][LIST_DEPTH];
  int list_read [HOPPERS][32];
  int list_write [HOPPERS][32];

  // pushes not yet certain, in acceptance order
  int     pend_record [HOPPERS][PENDING_DEPTH];
  longint pend_early [HOPPERS][PENDING_DEPTH];
  longint pend_late [HOPPERS][PENDING_DEPTH];
  bit     pend_straddle [HOPPERS][PENDING_DEPTH];
  int     pend_read [HOPPERS];
  int     pend_write [HOPPERS];

  // per footprint counters
  int pushed [HOPPERS][32];
  int popped [HOPPERS][32];
  int estimate_low [HOPPERS][32];
  int estimate_high [HOPPERS][32];
  int accepted_late [HOPPERS][32];
  logic [31:0] mask_delay [HOPPERS][32];

  // per hopper counters since the core left reset
  int credit_pulses [HOPPERS];
  int hopper_copies [HOPPERS];
  int hopper_done [HOPPERS];
  int hopper_accepted [HOPPERS];
  int hopper_resolved [HOPPERS];
  int hopper_pointers [HOPPERS];
  int hopper_pushed [HOPPERS];
  int hopper_released [HOPPERS];
  int held_descriptors [HOPPERS];
  int held_pointers [HOPPERS];
  int pulse_delay [HOPPERS][8];
  longint last_member_accept [HOPPERS];
  longint last_copy [HOPPERS];
  longint rel_low_last;

  // history of counters for register reads
  int hist_accepted [HISTORY];
  int hist_tokens [HISTORY];
  int hist_pulses [HOPPERS][HISTORY];
  int hist_copies [HOPPERS][HISTORY];
  int hist_done [HOPPERS][HISTORY];
  int hist_haccepted [HOPPERS][HISTORY];
  int hist_resolved [HOPPERS][HISTORY];
  int hist_pointers [HOPPERS][HISTORY];
  int hist_pushed [HOPPERS][HISTORY];
  int hist_released [HOPPERS][HISTORY];
  logic [31:0] hist_status [HISTORY];
  logic [31:0] hist_plan_ctrl [HOPPERS][HISTORY];

  // group tables and plans, as software wrote them
  logic [31:0] group_mask [HOPPERS][1024];
  bit          group_known [HOPPERS][1024];
  bit          group_busy [HOPPERS][1024];
  logic [31:0] group_next [HOPPERS][1024];
  bit          group_either [HOPPERS][1024];
  logic [31:0] group_other [HOPPERS][1024];
  logic [31:0] plan_word [HOPPERS][2][256];
  bit          plan_known [HOPPERS][2][256];
  bit          plan_either [HOPPERS][2][256];
  logic [31:0] plan_other [HOPPERS][2][256];
  int          plan_active [HOPPERS];
  bit          swap_armed [HOPPERS];

  // top registers
  bit          slot_enable;
  int          slot_cycles;
  int          superframe_slots;
  bit          slot_running;
  bit          restart_pending;
  longint      next_start;
  int          next_index;
  int          slot_index;
  int          superframes;
  longint      last_slot_start;
  longint      last_frame_start;
  longint      last_sync;

  // slot samples for the pick check
  longint sample_start [SAMPLE_RING];
  bit     sample_used [SAMPLE_RING];
  int     sample_index [SAMPLE_RING];
  logic [31:0] sample_allowed [SAMPLE_RING][HOPPERS];
  int     sample_limit [SAMPLE_RING][HOPPERS];
  bit     sample_plan_known [SAMPLE_RING][HOPPERS];
  int     sample_low [SAMPLE_RING][HOPPERS][32];
  int     sample_high [SAMPLE_RING][HOPPERS][32];
  int     sample_est_low [SAMPLE_RING][HOPPERS][32];
  int     sample_est_high [SAMPLE_RING][HOPPERS][32];
  bit     sample_backlog [SAMPLE_RING][HOPPERS];
  bit     sample_idle [SAMPLE_RING][HOPPERS];
  int     sample_footprint [SAMPLE_RING][HOPPERS];
  int     sample_write;

  // reports held at the beamformer port
  logic [4:0] report_footprint [HOPPERS];
  bit         report_idle [HOPPERS];

  // dwell whose copy window is open
  bit     dwell_exists [HOPPERS];
  longint dwell_start [HOPPERS];
  bit     dwell_idle [HOPPERS];
  int     dwell_footprint [HOPPERS];
  int     dwell_limit [HOPPERS];
  int     dwell_copies [HOPPERS];
  longint dwell_first [HOPPERS];
  bit     dwell_qualified [HOPPERS];
  bit     dwell_in_workload [HOPPERS];
  bit     dwell_settled [HOPPERS];
  bit     dwell_full [HOPPERS];

  bit     qualified_at [HOPPERS][SAMPLE_RING];
  int     accepted_at_start [HOPPERS][SAMPLE_RING][32];
  int     pulses_at_start [HOPPERS][SAMPLE_RING];
  bit     accept_quiet [SAMPLE_RING][HOPPERS];
  int     open_dwell_next;
  bit     rel_valid_held;
  logic [15:0] rel_handle_held;
  longint last_swap [HOPPERS];
  bit     held_back [HOPPERS];

  // register access in flight
  bit          access_active;
  bit          access_acked;
  bit          access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  longint      access_req;
  longint      access_ack;
  int          access_reg_cycles;
  bit          access_tracking;
  longint      access_low;
  longint      access_high;
  logic [31:0] access_values [8];
  int          access_value_count;
  bit          req_seen;
  bit          ack_seen;
  int          reg_reset_cycles;

  // core domain reset to the state after a core reset
  function automatic void core_flush();
    for (int s = 0; s < MAX_DESC; s++) begin
      if (rec_live[s]) begin
        rec_live[s] = 1'b0;
        handle_record[rec_desc[s][63:48]] = -1;
      end
    end
    outstanding = 0;
    rel_valid_held = 1'b0;
    count_read = 0;
    count_write = 0;
    token_read = 0;
    token_write = 0;
    for (int h = 0; h < HOPPERS; h++) begin
      for (int f = 0; f < 32; f++) begin
        list_read[h][f] = 0;
        list_write[h][f] = 0;
        pushed[h][f] = 0;
        popped[h][f] = 0;
        estimate_low[h][f] = 0;
        estimate_high[h][f] = 0;
        accepted_late[h][f] = 0;
        mask_delay[h][f] = '0;
      end
      pend_read[h] = 0;
      pend_write[h] = 0;
      credit_pulses[h] = 0;
      hopper_copies[h] = 0;
      hopper_done[h] = 0;
      hopper_accepted[h] = 0;
      hopper_resolved[h] = 0;
      hopper_pointers[h] = 0;
      hopper_pushed[h] = 0;
      hopper_released[h] = 0;
      held_descriptors[h] = 0;
      held_pointers[h] = 0;
      for (int i = 0; i < 8; i++)
        pulse_delay[h][i] = 0;
      last_member_accept[h] = -1000;
      last_copy[h] = -1000;
      last_swap[h] = -1000;
      held_back[h] = 1'b0;
      plan_active[h] = 0;
      swap_armed[h] = 1'b0;
      report_footprint[h] = '0;
      report_idle[h] = 1'b1;
      dwell_exists[h] = 1'b0;
    end
    for (int i = 0; i < SAMPLE_RING; i++)
      sample_used[i] = 1'b0;
    accepted_total = 0;
    tokens_total = 0;
    slot_enable = 1'b0;
    slot_cycles = 256;
    superframe_slots = 128;
    slot_running = 1'b0;
    restart_pending = 1'b0;
    next_start = NEVER;
    next_index = 0;
    slot_index = 0;
    superframes = 0;
    for (int i = 0; i < HISTORY; i++) begin
      hist_accepted[i] = 0;
      hist_tokens[i] = 0;
      hist_status[i] = '0;
      for (int h = 0; h < HOPPERS; h++) begin
        hist_pulses[h][i] = 0;
        hist_copies[h][i] = 0;
        hist_done[h][i] = 0;
        hist_haccepted[h][i] = 0;
        hist_resolved[h][i] = 0;
        hist_pointers[h][i] = 0;
        hist_pushed[h][i] = 0;
        hist_released[h][i] = 0;
        hist_plan_ctrl[h][i] = '0;
      end
    end
  endfunction

  initial begin
    errors = 0;
    bench_faults = 0;
    cycle = 0;
    offering = 1'b0;
    measuring = 1'b0;
    exact_picks = 0;
    bounded_picks = 0;
    unchecked_picks = 0;
    first_copy_checks = 0;
    limit_checks = 0;
    tied_picks = 0;
    window_cycles = 0;
    window_accepts = 0;
    window_copies = 0;
    window_opportunities = 0;
    first_copy_worst = -1;
    first_copy_dwells = 0;
    window_first_miss = -1;
    copies_total = 0;
    next_record = 0;
    sample_write = 0;
    rel_low_last = -1000;
    last_slot_start = -1000;
    last_frame_start = -1000;
    last_sync = -1000;
    for (int s = 0; s < MAX_DESC; s++)
      rec_live[s] = 1'b0;
    for (int i = 0; i < 65536; i++)
      handle_record[i] = -1;
    for (int h = 0; h < HOPPERS; h++) begin
      for (int g = 0; g < 1024; g++) begin
        group_known[h][g] = 1'b0;
        group_busy[h][g] = 1'b0;
        group_either[h][g] = 1'b0;
      end
      for (int p = 0; p < 2; p++)
        for (int e = 0; e < 256; e++) begin
          plan_known[h][p][e] = 1'b0;
          plan_either[h][p][e] = 1'b0;
        end
    end
    core_state = 1;
    reset_fall = 0;
    open_dwell_next = -1;
    rel_valid_held = 1'b0;
    reset_rise = 0;
    access_active = 1'b0;
    access_tracking = 1'b0;
    req_seen = 1'b0;
    ack_seen = 1'b0;
    reg_reset_cycles = 0;
    core_flush();
  end

  // ------------------------------------------------------------------
  // helpers of the core domain

  function automatic int slot(input longint at);
    return int'(((at % HISTORY) + HISTORY) % HISTORY);
  endfunction

  function automatic bit core_up();
    return core_state == 0;
  endfunction

  function automatic int queued_depth(input int h, input int f);
    return list_write[h][f] - list_read[h][f];
  endfunction

  // Resolve pushes whose latest cycle lies before this one. A push in the cycle
  // of a slot start is in that slot's depth but reaches the estimate only after
  // the halving, so it stays uncertain for the sample.
  function automatic void resolve_pushes();
    for (int h = 0; h < HOPPERS; h++) begin
      while (pend_read[h] != pend_write[h] && pend_late[h][pend_read[h] % PENDING_DEPTH] < cycle) begin
        int index = pend_read[h] % PENDING_DEPTH;
        logic [31:0] mask = rec_mask[pend_record[h][index]][h];
        for (int f = 0; f < 32; f++) begin
          if (mask[f]) begin
            pushed[h][f]++;
            estimate_high[h][f] = (estimate_high[h][f] >= 255) ? 255 : estimate_high[h][f] + 1;
            if (!pend_straddle[h][index])
              estimate_low[h][f] = (estimate_low[h][f] >= 255) ? 255 : estimate_low[h][f] + 1;
          end
        end
        hopper_resolved[h]++;
        hopper_pushed[h] += ones(mask);
        pend_read[h]++;
      end
    end
  endfunction

  // a pool that is short holds pushes back without a known bound
  function automatic void rebase_held_pushes();
    for (int h = 0; h < HOPPERS; h++) begin
      if (held_back[h] && held_descriptors[h] <= SLOTS_PER_HOPPER && held_pointers[h] <= USABLE_NODES) begin
        longint previous = cycle;
        held_back[h] = 1'b0;
        for (int i = pend_read[h]; i != pend_write[h]; i++) begin
          int index = i % PENDING_DEPTH;
          if (pend_late[h][index] == NEVER) begin
            logic [31:0] mask = rec_mask[pend_record[h][index]][h];
            longint late = cycle + PUSH_LATEST;
            if (previous + (ones(mask) + 1) / 2 + 2 > late)
              late = previous + (ones(mask) + 1) / 2 + 2;
            pend_late[h][index] = late;
          end
          previous = pend_late[h][index];
        end
      end
    end
  endfunction

  function automatic void accept_descriptor(input logic [63:0] desc);
    int record = next_record;
    logic [15:0] handle = desc[63:48];
    int group = int'(desc[47:38]);
    int count = 0;
    next_record = (next_record + 1) % MAX_DESC;
    if (rec_live[record])
      bench_fault("descriptor record ring overflow");
    if (handle_record[handle] != -1)
      bench_fault($sformatf("handle %h offered while still outstanding", handle));
    rec_desc[record] = desc;
    rec_accept[record] = cycle;
    rec_tokens[record] = 0;
    rec_done[record] = 0;
    for (int h = 0; h < HOPPERS; h++) begin
      logic [31:0] mask;
      if (!group_known[h][group] || group_either[h][group])
        bench_fault($sformatf("descriptor of group %0d, not known in hopper %0d", group, h));
      mask = group_mask[h][group];
      if (group_busy[h][group] && group_next[h][group] != mask)
        bench_fault($sformatf("descriptor of group %0d while hopper %0d changes it", group, h));
      rec_mask[record][h] = mask;
      rec_left[record][h] = mask;
      if (mask != '0) begin
        longint late;
        int index;
        count++;
        for (int f = 0; f < 32; f++) begin
          if (mask[f]) begin
            if (queued_depth(h, f) >= LIST_DEPTH)
              bench_fault("model pointer list overflow");
            list_record[h][f][list_write[h][f] % LIST_DEPTH] = record;
            list_write[h][f]++;
          end
        end
        held_descriptors[h]++;
        held_pointers[h] += ones(mask);
        hopper_accepted[h]++;
        hopper_pointers[h] += ones(mask);
        last_member_accept[h] = cycle;
        mask_delay[h][slot(cycle)] = mask_delay[h][slot(cycle)] | mask;
        if (held_descriptors[h] > SLOTS_PER_HOPPER || held_pointers[h] > USABLE_NODES) begin
          late = NEVER;
          held_back[h] = 1'b1;
        end
        else if (pend_read[h] != pend_write[h]) begin
          longint previous = pend_late[h][(pend_write[h] - 1) % PENDING_DEPTH];
          if (previous == NEVER)
            late = NEVER;
          else begin
            late = cycle + PUSH_LATEST;
            if (previous + (ones(mask) + 1) / 2 + 2 > late)
              late = previous + (ones(mask) + 1) / 2 + 2;
          end
        end
        else
          late = cycle + PUSH_LATEST;
        if (pend_write[h] - pend_read[h] >= PENDING_DEPTH)
          bench_fault("model push ring overflow");
        index = pend_write[h] % PENDING_DEPTH;
        pend_record[h][index] = record;
        pend_early[h][index] = cycle + PUSH_EARLIEST;
        pend_late[h][index] = late;
        pend_straddle[h][index] = 1'b0;
        pend_write[h]++;
      end
    end
    rec_count[record] = count;
    rec_live[record] = 1'b1;
    handle_record[handle] = record;
    outstanding++;
    count_record[count_write % 64] = record;
    count_cycle[count_write % 64] = cycle;
    count_write++;
    accepted_total++;
  endfunction

  function automatic void retire(input int record);
    rec_live[record] = 1'b0;
    handle_record[rec_desc[record][63:48]] = -1;
    outstanding--;
  endfunction

  function automatic void check_count();
    if (count_read != count_write && count_cycle[count_read % 64] + COUNT_LATENCY == cycle) begin
      int record = count_record[count_read % 64];
      count_read++;
      if (bm_count_valid !== 1'b1)
        mismatch($sformatf("bm_count_valid low, expected the count of handle %h accepted in cycle %0d",
                           rec_desc[record][63:48], rec_accept[record]));
      else if (bm_count !== 4'(rec_count[record]))
        mismatch($sformatf("bm_count %0d for handle %h (group %0d), expected %0d", bm_count,
                           rec_desc[record][63:48], rec_desc[record][47:38], rec_count[record]));
      if (rec_count[record] == 0)
        retire(record);
    end
    else if (bm_count_valid !== 1'b0)
      mismatch("bm_count_valid high with no descriptor accepted 10 cycles before");
  endfunction

  function automatic int find_dwell_violation(input int h, input int f);
    if (!dwell_exists[h])
      return 1;
    if (dwell_idle[h])
      return 2;
    if (dwell_footprint[h] != f)
      return 3;
    if (dwell_limit[h] != 0 && dwell_copies[h] >= dwell_limit[h])
      return 4;
    return 0;
  endfunction

  function automatic void take_copy(input int h);
    int f = int'(copy_footprint[5*h +: 5]);
    logic [63:0] desc = copy_desc[64*h +: 64];
    int violation = find_dwell_violation(h, f);
    case (violation)
      1: mismatch($sformatf("hopper %0d copy with no dwell", h));
      2: mismatch($sformatf("hopper %0d copy in a dwell reported idle (slot start %0d)", h, dwell_start[h]));
      3: mismatch($sformatf("hopper %0d copy of footprint %0d, dwell of slot start %0d reported %0d",
                            h, f, dwell_start[h], dwell_footprint[h]));
      4: mismatch($sformatf("hopper %0d copy beyond the dwell limit %0d", h, dwell_limit[h]));
      default: ;
    endcase
    if (dwell_exists[h]) begin
      dwell_copies[h]++;
      if (dwell_first[h] < 0)
        dwell_first[h] = cycle;
    end
    hopper_copies[h]++;
    copies_total++;
    last_copy[h] = cycle;
    if (hopper_copies[h] > credit_pulses[h])
      mismatch($sformatf("hopper %0d copy %0d with only %0d credit pulses", h, hopper_copies[h], credit_pulses[h]));
    if (f >= FOOTPRINTS) begin
      mismatch($sformatf("hopper %0d copy of footprint %0d, beyond FOOTPRINTS", h, f));
      return;
    end
    if (queued_depth(h, f) == 0) begin
      mismatch($sformatf("hopper %0d copy of footprint %0d handle %h with nothing queued there", h, f, desc[63:48]));
      return;
    end
    begin
      int head = list_record[h][f][list_read[h][f] % LIST_DEPTH];
      int found = -1;
      if (rec_desc[head] == desc)
        found = list_read[h][f];
      else begin
        for (int i = list_read[h][f] + 1; i < list_write[h][f]; i++)
          if (rec_desc[list_record[h][f][i % LIST_DEPTH]] == desc && found < 0)
            found = i;
        if (found < 0) begin
          mismatch($sformatf("hopper %0d footprint %0d copy %h was never queued there (head %h)",
                             h, f, desc, rec_desc[head]));
          return;
        end
        mismatch($sformatf("hopper %0d footprint %0d copy of handle %h out of order, head is handle %h",
                           h, f, desc[63:48], rec_desc[head][63:48]));
        for (int i = found; i > list_read[h][f]; i--)
          list_record[h][f][i % LIST_DEPTH] = list_record[h][f][(i - 1) % LIST_DEPTH];
        list_record[h][f][list_read[h][f] % LIST_DEPTH] = list_record[h][f][found % LIST_DEPTH];
      end
      head = list_record[h][f][list_read[h][f] % LIST_DEPTH];
      list_read[h][f]++;
      popped[h][f]++;
      held_pointers[h]--;
      rec_left[head][h][f] = 1'b0;
      if (rec_left[head][h] == '0) begin
        rec_done[head]++;
        hopper_done[h]++;
        held_descriptors[h]--;
      end
    end
  endfunction

  function automatic void take_token(input logic [15:0] handle, input longint at);
    int record = handle_record[handle];
    if (record < 0) begin
      mismatch($sformatf("token for handle %h in cycle %0d, nothing outstanding", handle, at));
      return;
    end
    if (rec_accept[record] + COUNT_LATENCY > at)
      mismatch($sformatf("token for handle %h in cycle %0d before its count", handle, at));
    if (rec_tokens[record] + 1 > rec_count[record])
      mismatch($sformatf("token %0d for handle %h, count was %0d", rec_tokens[record] + 1, handle, rec_count[record]));
    else if (rec_tokens[record] + 1 > rec_done[record])
      mismatch($sformatf("token for handle %h in cycle %0d, but only %0d hoppers have popped all its copies",
                         handle, at, rec_done[record]));
    rec_tokens[record]++;
    if (rec_tokens[record] >= rec_count[record]) begin
      for (int h = 0; h < HOPPERS; h++)
        if (rec_mask[record][h] != '0)
          hopper_released[h]++;
      retire(record);
    end
  endfunction

  // ------------------------------------------------------------------
  // slots, samples and reports

  function automatic logic [31:0] slot_status();
    return {16'(superframes), 9'd0, 7'(slot_index)};
  endfunction

  function automatic logic [31:0] plan_ctrl_value(input int h);
    return {23'd0, 1'(plan_active[h]), 7'd0, swap_armed[h]};
  endfunction

  function automatic void start_slot();
    int index = restart_pending ? 0 : next_index;
    int ring = sample_write % SAMPLE_RING;
    if (cycle - last_slot_start < MIN_SLOT)
      bench_fault("two slot starts closer than 16 cycles");
    restart_pending = 1'b0;
    slot_index = index;
    last_slot_start = cycle;
    next_start = cycle + slot_cycles;
    next_index = (index + 1 >= superframe_slots) ? 0 : index + 1;
    if (index == 0) begin
      superframes++;
      last_frame_start = cycle;
      for (int h = 0; h < HOPPERS; h++)
        if (swap_armed[h]) begin
          plan_active[h] = 1 - plan_active[h];
          swap_armed[h] = 1'b0;
          last_swap[h] = cycle;
        end
    end
    sample_write++;
    sample_used[ring] = 1'b1;
    sample_start[ring] = cycle;
    sample_index[ring] = index;
    for (int h = 0; h < HOPPERS; h++) begin
      int p = plan_active[h];
      sample_allowed[ring][h] = plan_word[h][p][2*index] & FOOTPRINT_MASK;
      sample_limit[ring][h] = int'(plan_word[h][p][2*index+1][9:0]);
      sample_plan_known[ring][h] = plan_known[h][p][2*index] && plan_known[h][p][2*index+1]
                                   && !plan_either[h][p][2*index] && !plan_either[h][p][2*index+1];
      sample_backlog[ring][h] = 1'b0;
    end
  endfunction

  // the pick samples depth and estimate as they stand after cycle S
  function automatic void sample_slot(input int ring);
    for (int h = 0; h < HOPPERS; h++) begin
      int possible [32];
      for (int f = 0; f < 32; f++)
        possible[f] = 0;
      for (int i = pend_read[h]; i != pend_write[h]; i++) begin
        int index = i % PENDING_DEPTH;
        logic [31:0] mask = rec_mask[pend_record[h][index]][h];
        if (pend_early[h][index] <= cycle) begin
          pend_straddle[h][index] = 1'b1;
          for (int f = 0; f < 32; f++)
            if (mask[f])
              possible[f]++;
        end
        if (rec_accept[pend_record[h][index]] + QUEUED_DELAY <= cycle && pend_late[h][index] > cycle + REPORT_DELAY)
          sample_backlog[ring][h] = 1'b1;
      end
      for (int f = 0; f < 32; f++) begin
        int high = estimate_high[h][f] + possible[f];
        if (high > 255)
          high = 255;
        sample_low[ring][h][f] = pushed[h][f];
        sample_high[ring][h][f] = pushed[h][f] + possible[f];
        sample_est_low[ring][h][f] = estimate_low[h][f];
        sample_est_high[ring][h][f] = high;
        estimate_low[h][f] = estimate_low[h][f] >> 1;
        estimate_high[h][f] = high >> 1;
      end
    end
  endfunction

  // copies seen up to S + 3 were popped up to S, so depth is exact in pops
  function automatic void apply_pops(input int ring);
    for (int h = 0; h < HOPPERS; h++)
      for (int f = 0; f < 32; f++) begin
        sample_low[ring][h][f] -= popped[h][f];
        sample_high[ring][h][f] -= popped[h][f];
      end
  endfunction

  function automatic void take_report(input int ring);
    for (int h = 0; h < HOPPERS; h++) begin
      sample_idle[ring][h] = bf_idle[h] === 1'b1;
      sample_footprint[ring][h] = int'(bf_footprint[5*h +: 5]);
      if ($isunknown(bf_idle[h]) || $isunknown(bf_footprint[5*h +: 5]))
        mismatch($sformatf("hopper %0d report for slot start %0d is unknown", h, sample_start[ring]));
      report_idle[h] = bf_idle[h] === 1'b1;
      report_footprint[h] = bf_footprint[5*h +: 5];
      if (bf_idle[h] === 1'b1 && bf_footprint[5*h +: 5] !== 5'd0)
        mismatch($sformatf("hopper %0d idle report with footprint %0d", h, bf_footprint[5*h +: 5]));
      if (bf_idle[h] === 1'b0 && !sample_allowed[ring][h][bf_footprint[5*h +: 5]] && sample_plan_known[ring][h])
        mismatch($sformatf("hopper %0d picked footprint %0d, not allowed by plan entry %0d (mask %h)",
                           h, bf_footprint[5*h +: 5], sample_index[ring], sample_allowed[ring][h]));
    end
  endfunction

  // no member descriptor accepted in S - 32 to S + 1 and no copy seen in S - 8 to S + 6
  function automatic bit hopper_quiet(input int ring, input int h, input longint start);
    return accept_quiet[ring][h] && last_copy[h] < start - 8;
  endfunction

  // full pick rule on the ranges of depth and estimate
  function automatic void check_pick(input int ring);
    longint start = sample_start[ring];
    for (int h = 0; h < HOPPERS; h++) begin
      bit exact = 1'b1;
      int picked = sample_footprint[ring][h];
      logic [31:0] allowed = sample_allowed[ring][h];
      if (!sample_plan_known[ring][h]) begin
        unchecked_picks++;
        continue;
      end
      if (!hopper_quiet(ring, h, start)) begin
        if (!sample_idle[ring][h] && sample_high[ring][h][picked] <= 0)
          mismatch($sformatf("hopper %0d picked empty footprint %0d at slot start %0d", h, picked, start));
        unchecked_picks++;
        continue;
      end
      for (int f = 0; f < FOOTPRINTS; f++)
        if (allowed[f] && (sample_low[ring][h][f] != sample_high[ring][h][f]
                           || sample_est_low[ring][h][f] != sample_est_high[ring][h][f]))
          exact = 1'b0;
      if (exact)
        exact_picks++;
      else
        bounded_picks++;
      if (sample_idle[ring][h]) begin
        for (int f = 0; f < FOOTPRINTS; f++)
          if (allowed[f] && sample_low[ring][h][f] > 0) begin
            mismatch($sformatf("hopper %0d idle at slot start %0d, but footprint %0d holds %0d pointers",
                               h, start, f, sample_low[ring][h][f]));
            break;
          end
        continue;
      end
      if (sample_high[ring][h][picked] <= 0) begin
        mismatch($sformatf("hopper %0d picked empty footprint %0d at slot start %0d", h, picked, start));
        continue;
      end
      for (int g = 0; g < FOOTPRINTS; g++) begin
        int weight_picked = sample_high[ring][h][picked] + sample_est_high[ring][h][picked];
        int weight_other = sample_low[ring][h][g] + sample_est_low[ring][h][g];
        if (g == picked || !allowed[g] || sample_low[ring][h][g] <= 0)
          continue;
        if (exact && weight_other == weight_picked)
          tied_picks++;
        if (weight_other > weight_picked || (weight_other == weight_picked && g < picked)) begin
          mismatch($sformatf("hopper %0d slot start %0d picked %0d (weight %0d..%0d) over %0d (weight %0d..%0d)",
                             h, start, picked,
                             sample_low[ring][h][picked] + sample_est_low[ring][h][picked], weight_picked,
                             g, weight_other, sample_high[ring][h][g] + sample_est_high[ring][h][g]));
          break;
        end
      end
    end
  endfunction

  // the copy window of the dwell of slot start S opens at S + 7
  function automatic void open_dwell(input int ring);
    longint start = sample_start[ring];
    for (int h = 0; h < HOPPERS; h++) begin
      int f = sample_footprint[ring][h];
      if (dwell_exists[h] && dwell_qualified[h] && dwell_in_workload[h]) begin
        int value = (dwell_first[h] >= 0) ? int'(dwell_first[h] - dwell_start[h]) : int'(cycle - dwell_start[h]);
        if (value > first_copy_worst)
          first_copy_worst = value;
        first_copy_dwells++;
      end

      // a limited dwell that had its limit in pointers and credits at S sends exactly its limit
      if (dwell_exists[h] && dwell_full[h] && cycle - dwell_start[h] >= dwell_limit[h] + 18) begin
        limit_checks++;
        if (dwell_copies[h] != dwell_limit[h])
          mismatch($sformatf("hopper %0d dwell of slot start %0d sent %0d copies, limit %0d with pointers and credits held",
                             h, dwell_start[h], dwell_copies[h], dwell_limit[h]));
      end
      dwell_exists[h] = 1'b1;
      dwell_start[h] = start;
      dwell_idle[h] = sample_idle[ring][h];
      dwell_footprint[h] = f;
      dwell_limit[h] = sample_limit[ring][h];
      dwell_copies[h] = 0;
      dwell_first[h] = -1;
      dwell_in_workload[h] = offering;
      dwell_qualified[h] = !sample_idle[ring][h] && qualified_at[h][ring];
      dwell_settled[h] = !sample_backlog[ring][h] && rel_low_last < start - 512;
      dwell_full[h] = dwell_settled[h] && !sample_idle[ring][h] && f < FOOTPRINTS
                      && sample_limit[ring][h] > 0 && sample_limit[ring][h] <= 8
                      && accepted_at_start[h][ring][f] - popped[h][f] >= sample_limit[ring][h]
                      && pulses_at_start[h][ring] - hopper_copies[h] >= sample_limit[ring][h];
    end
  endfunction

  // pointer and credit at S, with copies up to S + 6 counted as before S

  function automatic void note_start_counts(input int ring);
    for (int h = 0; h < HOPPERS; h++) begin
      for (int f = 0; f < 32; f++)
        accepted_at_start[h][ring][f] = accepted_late[h][f];
      pulses_at_start[h][ring] = pulse_delay[h][slot(cycle - CREDIT_DELAY) % 8];
    end
  endfunction

  function automatic void qualify(input int ring);
    for (int h = 0; h < HOPPERS; h++) begin
      int f = sample_footprint[ring][h];
      qualified_at[h][ring] = !sample_idle[ring][h] && f < FOOTPRINTS
                              && accepted_at_start[h][ring][f] > popped[h][f]
                              && pulses_at_start[h][ring] > hopper_copies[h];
    end
  endfunction

  // ------------------------------------------------------------------
  // core domain, one pass per clk edge for the cycle that ends there

  always @(posedge clk) begin
    // reset pin
    if (rst_n !== 1'b1) begin
      if (core_state == 0 || core_state == 3) begin
        core_state = 1;
        reset_fall = cycle;
        core_flush();
      end
      else if (core_state == 1 && cycle >= reset_fall + RESET_ENTRY)
        core_state = 2;
    end
    else if (core_state == 1 || core_state == 2) begin
      if (core_state == 1)
        bench_fault("rst_n released within 12 cycles of its fall");
      core_state = 3;
      reset_rise = cycle;
      core_flush();
    end

    if (core_state == 2 || core_state == 3) begin
      if (core_state == 2 && bm_ready !== 1'b0)
        mismatch("bm_ready high during core reset");
      if (bm_count_valid !== 1'b0 || rel_valid !== 1'b0 || copy_valid !== '0 || bf_valid !== '0)
        mismatch("a valid output is high during core reset");
      if (core_state == 3) begin
        if (bm_ready === 1'b1)
          core_state = 0;
        else if (cycle > reset_rise + READY_AFTER_RESET)
          mismatch("bm_ready has not risen 32 cycles after rst_n rose");
        if (core_state == 3 && copy_credit !== '0)
          bench_fault("credit pulse before R, which the hopper may lose");
      end
    end

    if (core_state == 0) begin
      int ring_s1;
      int ring_s3;
      int ring_s4;
      int ring_s6;
      int ring_s10;
      bit report_due;
      ring_s1 = -1;
      ring_s3 = -1;
      ring_s4 = -1;
      ring_s6 = -1;
      ring_s10 = -1;
      report_due = 1'b0;

      // control outputs known
      if ($isunknown({bm_ready, bm_count_valid, rel_valid, copy_valid, bf_valid}))
        mismatch("a control output is unknown");

      resolve_pushes();
      rebase_held_pushes();

      // acceptance
      if (bm_valid === 1'b1 && bm_ready === 1'b1) begin
        accept_descriptor(bm_desc);
        if (measuring)
          window_accepts++;
      end
      if (measuring)
        window_cycles++;

      check_count();

      // credits and copies
      for (int h = 0; h < HOPPERS; h++) begin
        if (copy_valid[h] === 1'b1)
          take_copy(h);
        // a pulse beyond 63 held credits is lost, which is only certain with nothing queued
        if (copy_credit[h] === 1'b1) begin
          if (credit_pulses[h] - hopper_copies[h] < 63)
            credit_pulses[h]++;
          else if (held_pointers[h] != 0 || pend_read[h] != pend_write[h] || last_copy[h] > cycle - 8)
            bench_fault($sformatf("framer %0d returns a 64th credit while copies may be in flight", h));
        end
      end

      // pointer and credit counts as the port definitions see them
      for (int h = 0; h < HOPPERS; h++) begin
        logic [31:0] late_mask;
        late_mask = mask_delay[h][slot(cycle - QUEUED_DELAY)];
        for (int f = 0; f < 32; f++)
          if (late_mask[f])
            accepted_late[h][f]++;
        mask_delay[h][slot(cycle - QUEUED_DELAY)] = '0;
        pulse_delay[h][slot(cycle) % 8] = credit_pulses[h];
      end

      // tokens
      if (rel_ready !== 1'b1)
        rel_low_last = cycle;
      if (rel_valid === 1'b1 && rel_ready === 1'b1) begin
        token_handle[token_write % 64] = rel_handle;
        token_cycle[token_write % 64] = cycle;
        token_write++;
        tokens_total++;
      end
      while (token_read != token_write && token_cycle[token_read % 64] + POP_DELAY <= cycle) begin
        take_token(token_handle[token_read % 64], token_cycle[token_read % 64]);
        token_read++;
      end

      // valid/ready hold on the release port
      if (rel_valid_held && rel_valid !== 1'b1)
        mismatch("rel_valid dropped before its token was taken");
      else if (rel_valid_held && rel_handle !== rel_handle_held)
        mismatch("rel_handle changed before its token was taken");
      rel_valid_held = rel_valid === 1'b1 && rel_ready !== 1'b1;
      rel_handle_held = rel_handle;

      // slot samples and reports of earlier slot starts
      for (int i = 0; i < SAMPLE_RING; i++) begin
        if (!sample_used[i])
          continue;
        if (cycle == sample_start[i] + 1)
          ring_s1 = i;
        if (cycle == sample_start[i] + POP_DELAY)
          ring_s3 = i;
        if (cycle == sample_start[i] + REPORT_DELAY)
          ring_s4 = i;
        if (cycle == sample_start[i] + WINDOW_START - 1)
          ring_s6 = i;
        if (cycle == sample_start[i] + FIRST_COPY_LIMIT)
          ring_s10 = i;
      end
      if (ring_s1 >= 0)
        for (int h = 0; h < HOPPERS; h++)
          accept_quiet[ring_s1][h] = last_member_accept[h] < sample_start[ring_s1] - 32;
      if (ring_s3 >= 0)
        apply_pops(ring_s3);
      if (ring_s4 >= 0) begin
        report_due = 1'b1;
        if (bf_valid !== 8'hff)
          mismatch($sformatf("bf_valid %b in cycle S+4 of slot start %0d", bf_valid, sample_start[ring_s4]));
        take_report(ring_s4);
      end
      else if (bf_valid !== '0)
        mismatch($sformatf("bf_valid %b with no slot start 4 cycles before", bf_valid));
      for (int h = 0; h < HOPPERS; h++)
        if (!report_due && (bf_idle[h] !== report_idle[h] || (!report_idle[h] && bf_footprint[5*h +: 5] !== report_footprint[h])
                            || (report_idle[h] && bf_footprint[5*h +: 5] !== 5'd0)))
          mismatch($sformatf("hopper %0d beamformer report changed between reports", h));
      if (ring_s6 >= 0) begin
        check_pick(ring_s6);
        qualify(ring_s6);
        open_dwell_next = ring_s6;
      end
      if (ring_s10 >= 0)
        for (int h = 0; h < HOPPERS; h++)
          if (dwell_exists[h] && dwell_start[h] == sample_start[ring_s10] && dwell_qualified[h] && dwell_settled[h]) begin
            first_copy_checks++;
            if (dwell_first[h] < 0)
              mismatch($sformatf("hopper %0d dwell of slot start %0d: pointer and credit held, no copy by S+10",
                                 h, dwell_start[h]));
          end

      // copy opportunities of the workload window
      if (measuring)
        for (int h = 0; h < HOPPERS; h++) begin
          if (copy_valid[h] === 1'b1) begin
            window_copies++;
            window_opportunities++;
          end
          else if (dwell_exists[h] && !dwell_idle[h] && (dwell_limit[h] == 0 || dwell_copies[h] < dwell_limit[h])
                   && accepted_late[h][dwell_footprint[h]] > popped[h][dwell_footprint[h]]
                   && pulse_delay[h][slot(cycle - CREDIT_DELAY) % 8] > hopper_copies[h]) begin
            window_opportunities++;
            if (window_first_miss < 0)
              window_first_miss = cycle;
          end
        end

      // slot unit: a counted start, then slot_sync for the next cycle
      if (slot_enable && (slot_running || restart_pending) && cycle == next_start) begin
        start_slot();
        sample_slot((sample_write - 1) % SAMPLE_RING);
        note_start_counts((sample_write - 1) % SAMPLE_RING);
      end
      if (slot_enable && slot_sync === 1'b1) begin
        if (cycle - last_slot_start < MIN_SLOT - 1)
          bench_fault("slot_sync within the first 15 cycles of a slot");
        restart_pending = 1'b1;
        slot_running = 1'b1;
        next_start = cycle + 1;
        last_sync = cycle;
      end
    end

    if (core_state == 0 && open_dwell_next >= 0) begin
      open_dwell(open_dwell_next);
      open_dwell_next = -1;
    end

    // history for register reads
    hist_accepted[slot(cycle)] = accepted_total;
    hist_tokens[slot(cycle)] = tokens_total;
    hist_status[slot(cycle)] = slot_status();
    for (int h = 0; h < HOPPERS; h++) begin
      hist_pulses[h][slot(cycle)] = credit_pulses[h];
      hist_copies[h][slot(cycle)] = hopper_copies[h];
      hist_done[h][slot(cycle)] = hopper_done[h];
      hist_haccepted[h][slot(cycle)] = hopper_accepted[h];
      hist_resolved[h][slot(cycle)] = hopper_resolved[h];
      hist_pointers[h][slot(cycle)] = hopper_pointers[h];
      hist_pushed[h][slot(cycle)] = hopper_pushed[h];
      hist_released[h][slot(cycle)] = hopper_released[h];
      hist_plan_ctrl[h][slot(cycle)] = plan_ctrl_value(h);
    end
    track_access();

    cycle++;
  end


  // ------------------------------------------------------------------
  // register reads: the value must have been held at some cycle of the access

  function automatic void widen(input longint low, input longint high);
    if (low < access_low)
      access_low = low;
    if (high > access_high)
      access_high = high;
  endfunction

  function automatic void add_value(input logic [31:0] value);
    for (int i = 0; i < access_value_count; i++)
      if (access_values[i] == value)
        return;
    if (access_value_count < 8) begin
      access_values[access_value_count] = value;
      access_value_count++;
    end
  endfunction

  // bounds of a counted register at cycle t, from the history
  function automatic void bound_at(input longint t);
    int space = int'(access_addr[15:12]);
    int offset = int'(access_addr[11:0]);
    if (space == 8) begin
      case (offset)
        12'h004: for (longint u = t - 2; u <= t + 2; u++) add_value(hist_status[slot(u)]);
        12'h005: widen(hist_accepted[slot(t - 4)], hist_accepted[slot(t + 2)]);
        12'h006: widen(hist_tokens[slot(t - 4)], hist_tokens[slot(t + 2)]);
        default: ;
      endcase
    end
    else if (space < HOPPERS) begin
      int h = space;
      case (offset)
        12'h600: for (longint u = t - 2; u <= t + 2; u++) add_value(hist_plan_ctrl[h][slot(u)]);
        12'h601: widen(SLOTS_PER_HOPPER - (hist_haccepted[h][slot(t)] - hist_done[h][slot(t + 1)]),
                       SLOTS_PER_HOPPER - (hist_resolved[h][slot(t - 2)] - hist_done[h][slot(t + 5)]));
        12'h602: widen(USABLE_NODES - (hist_pointers[h][slot(t)] - hist_copies[h][slot(t + 1)]),
                       USABLE_NODES - (hist_pushed[h][slot(t - 2)] - hist_copies[h][slot(t + 5)]));
        12'h603: widen(hist_pulses[h][slot(t - 4)] - hist_copies[h][slot(t + 5)],
                       hist_pulses[h][slot(t)] - hist_copies[h][slot(t + 1)]);
        12'h604: widen(hist_copies[h][slot(t - 2)], hist_copies[h][slot(t + 5)]);
        12'h605: widen(hist_released[h][slot(t - 2)], hist_done[h][slot(t + 5)]);
        default: ;
      endcase
    end
  endfunction

  function automatic void track_access();
    longint t = cycle - 6;
    if (!access_tracking)
      return;
    if (t >= access_req - 2 && (!access_acked || t <= access_ack + 2))
      bound_at(t);
    if (access_acked && t > access_ack + 2)
      finish_tracking();
  endfunction

  function automatic void finish_tracking();
    access_tracking = 1'b0;
    if (access_value_count > 0) begin
      bit found = 1'b0;
      for (int i = 0; i < access_value_count; i++)
        if (access_values[i] == access_rdata)
          found = 1'b1;
      if (!found)
        mismatch($sformatf("read of %h returned %h, held values include %h", access_addr, access_rdata, access_values[0]));
    end
    else if (longint'(access_rdata) < access_low || longint'(access_rdata) > access_high)
      mismatch($sformatf("read of %h returned %0d, expected %0d to %0d", access_addr, access_rdata, access_low, access_high));
  endfunction

  // value of a register that does not move with traffic; 0 when it does
  function automatic bit fixed_value(input logic [15:0] addr, output logic [31:0] value,
                                     output bit either, output logic [31:0] other);
    int space = int'(addr[15:12]);
    int offset = int'(addr[11:0]);
    either = 1'b0;
    other = '0;
    value = '0;
    if (space == 8) begin
      case (offset)
        12'h000: value = ID_VALUE;
        12'h001: value = {31'd0, slot_enable};
        12'h002: value = 32'(slot_cycles);
        12'h003: value = 32'(superframe_slots);
        12'h004, 12'h005, 12'h006: return 1'b0;
        default: value = '0;
      endcase
      return 1'b1;
    end
    if (space >= HOPPERS)
      return 1'b1;
    if (offset < 12'h400) begin
      if (!group_known[space][offset]) begin
        value = 'x;
        return 1'b1;
      end
      value = group_mask[space][offset];
      either = group_either[space][offset];
      other = group_other[space][offset];
      return 1'b1;
    end
    if (offset < 12'h600) begin
      int p = (offset < 12'h500) ? 0 : 1;
      int e = offset & 12'h0ff;
      if (!plan_known[space][p][e]) begin
        value = 'x;
        return 1'b1;
      end
      value = plan_word[space][p][e];
      either = plan_either[space][p][e];
      other = plan_other[space][p][e];
      return 1'b1;
    end
    if (offset >= 12'h600 && offset <= 12'h605)
      return 1'b0;
    return 1'b1;
  endfunction

  // a write takes effect at some cycle between the request and the acknowledge
  function automatic void apply_write(input logic [15:0] addr, input logic [31:0] data, input bit interrupted);
    int space = int'(addr[15:12]);
    int offset = int'(addr[11:0]);
    if (space == 8) begin
      if (interrupted && offset >= 1 && offset <= 3) begin
        bench_fault("register-port reset during a slot register write");
        return;
      end
      if ((offset == 1 || offset == 2 || offset == 3) && last_slot_start >= access_req && slot_running)
        bench_fault("slot register written across a slot start");
      case (offset)
        12'h001: begin
          slot_enable = data[0];
          if (!data[0]) begin
            slot_running = 1'b0;
            restart_pending = 1'b0;
          end
          if (last_sync >= access_req)
            bench_fault("slot_sync while SLOT_CTRL was being written");
        end
        12'h002: slot_cycles = (data[15:0] < 16) ? 16 : int'(data[15:0]);
        12'h003: superframe_slots = (data[7:0] == 0 || data[7:0] > 128) ? 128 : int'(data[7:0]);
        default: ;
      endcase
      return;
    end
    if (space >= HOPPERS)
      return;
    if (offset < 12'h400) begin
      logic [31:0] masked = data & FOOTPRINT_MASK;
      group_busy[space][offset] = 1'b0;
      if (interrupted) begin
        if (group_known[space][offset] && group_mask[space][offset] != masked) begin
          group_either[space][offset] = 1'b1;
          group_other[space][offset] = masked;
        end
        else if (!group_known[space][offset]) begin
          group_known[space][offset] = 1'b1;
          group_mask[space][offset] = masked;
          group_either[space][offset] = 1'b1;
          group_other[space][offset] = 'x;
        end
        return;
      end
      group_mask[space][offset] = masked;
      group_known[space][offset] = 1'b1;
      group_either[space][offset] = 1'b0;
      return;
    end
    if (offset < 12'h600) begin
      int p = (offset < 12'h500) ? 0 : 1;
      int e = offset & 12'h0ff;
      logic [31:0] stored = e[0] ? {22'd0, data[9:0]} : (data & FOOTPRINT_MASK);
      bit swapped = last_swap[space] >= access_req;
      bit lands = plan_active[space] != p;
      if (swapped || interrupted) begin
        if (plan_known[space][p][e] && plan_word[space][p][e] == stored)
          return;
        if (!plan_known[space][p][e]) begin
          plan_known[space][p][e] = 1'b1;
          plan_word[space][p][e] = stored;
          plan_other[space][p][e] = 'x;
        end
        else
          plan_other[space][p][e] = stored;
        plan_either[space][p][e] = 1'b1;
        return;
      end
      if (lands) begin
        plan_word[space][p][e] = stored;
        plan_known[space][p][e] = 1'b1;
        plan_either[space][p][e] = 1'b0;
      end
      return;
    end
    if (offset == 12'h600) begin
      if (interrupted || last_frame_start >= access_req)
        bench_fault("SWAP_ARM written across a superframe start or a register-port reset");
      swap_armed[space] = data[0];
    end
  endfunction

  function automatic void check_fixed_read();
    logic [31:0] value;
    logic [31:0] other;
    bit either;
    if (!fixed_value(access_addr, value, either, other)) begin
      if ($isunknown(access_rdata))
        mismatch($sformatf("read of %h returned unknown data", access_addr));
      return;
    end
    if ($isunknown(value) || (either && $isunknown(other)))
      return;
    if (either) begin
      if (access_rdata !== value && access_rdata !== other && !$isunknown(other))
        mismatch($sformatf("read of %h returned %h, expected %h or %h", access_addr, access_rdata, value, other));
      if (access_addr[11:0] < 12'h400) begin
        group_mask[access_addr[14:12]][access_addr[9:0]] = access_rdata;
        group_either[access_addr[14:12]][access_addr[9:0]] = 1'b0;
      end
      else begin
        int p = (access_addr[11:0] < 12'h500) ? 0 : 1;
        plan_word[access_addr[14:12]][p][access_addr[7:0]] = access_rdata;
        plan_either[access_addr[14:12]][p][access_addr[7:0]] = 1'b0;
      end
    end
    else if (access_rdata !== value)
      mismatch($sformatf("read of %h returned %h, expected %h", access_addr, access_rdata, value));
  endfunction

  // ------------------------------------------------------------------
  // register-port domain

  always @(posedge reg_clk) begin
    logic [31:0] fixed;
    logic [31:0] fixed_other;
    bit fixed_either;
    if (reg_rst_n !== 1'b1) begin
      if (access_active && !access_acked) begin
        if (access_write)
          apply_write(access_addr, access_wdata, 1'b1);
        access_active = 1'b0;
        access_tracking = 1'b0;
      end
      else if (access_active)
        access_active = 1'b0;
      reg_reset_cycles++;
      if (reg_reset_cycles > 3 && reg_ack !== 1'b0)
        mismatch("reg_ack high during register-port reset");
      req_seen = 1'b0;
      ack_seen = 1'b0;
    end
    else begin
      reg_reset_cycles = 0;
      if (core_state == 2 && cycle > reset_fall + RESET_ENTRY + 40 && reg_ack !== 1'b0)
        mismatch("reg_ack high during core reset");
      if ($isunknown(reg_ack))
        mismatch("reg_ack unknown");

      // the access ends when the acknowledge falls
      if (access_active && access_acked && ack_seen && reg_ack === 1'b0) begin
        if (req_seen)
          mismatch("reg_ack fell while reg_req was still high");
        access_active = 1'b0;
      end

      // A new request. The bench raises it at the reg_clk edge after the one
      // at which this side saw the last acknowledge, a core cycle before the
      // bound of that read is complete, so the read is judged on the bound
      // gathered so far.
      if (reg_req === 1'b1 && !req_seen) begin
        if (access_tracking && access_acked)
          finish_tracking();
        if (access_active)
          bench_fault("register request raised before the last one finished");
        access_active = 1'b1;
        access_acked = 1'b0;
        access_write = reg_write;
        access_addr = reg_addr;
        access_wdata = reg_wdata;
        access_req = cycle;
        access_reg_cycles = 0;
        access_low = 64'h7fff_ffff_ffff_ffff;
        access_high = -1;
        access_value_count = 0;
        access_tracking = !reg_write && !fixed_value(reg_addr, fixed, fixed_either, fixed_other);
        if (reg_write && reg_addr[15:12] < HOPPERS && reg_addr[11:0] < 12'h400) begin
          group_busy[reg_addr[14:12]][reg_addr[9:0]] = 1'b1;
          group_next[reg_addr[14:12]][reg_addr[9:0]] = reg_wdata & FOOTPRINT_MASK;
        end
      end
      if (access_active && reg_req === 1'b1 && (reg_write !== access_write || reg_addr !== access_addr
                                              || reg_wdata !== access_wdata))
        bench_fault("register request changed while raised");

      // acknowledge
      if (reg_ack === 1'b1 && !ack_seen) begin
        if (!access_active || access_acked)
          mismatch("reg_ack rose with no request raised");
        else if (core_state == 2 || core_state == 3)
          mismatch("reg_ack rose while the core domain was in reset");
        else begin
          access_acked = 1'b1;
          access_ack = cycle;
          access_rdata = reg_rdata;
          if (access_write)
            apply_write(access_addr, access_wdata, 1'b0);
          else
            check_fixed_read();
        end
      end
      if (access_active && reg_ack === 1'b1 && reg_rdata !== access_rdata && !access_write)
        mismatch("reg_rdata changed while reg_ack was high");

      // timeout while both domains are up
      if (access_active && !access_acked && core_state == 0) begin
        int limit;
        limit = ACK_TIMEOUT;
        if (access_addr[15:12] < HOPPERS && access_addr[11:0] >= 12'h400 && access_addr[11:0] < 12'h600)
          limit += slot_cycles / 8 + 2;
        access_reg_cycles++;
        if (access_reg_cycles == limit + 1)
          mismatch($sformatf("no reg_ack %0d reg_clk cycles after the request for %h", limit, access_addr));
      end

      req_seen = reg_req === 1'b1;
      ack_seen = reg_ack === 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // end of run

  function automatic bit drained();
    return outstanding == 0 && count_read == count_write && token_read == token_write;
  endfunction

  function automatic void final_check();
    if (outstanding != 0)
      for (int s = 0; s < MAX_DESC; s++)
        if (rec_live[s]) begin
          mismatch($sformatf("handle %h (group %0d, accepted in cycle %0d) still has %0d of %0d tokens outstanding",
                             rec_desc[s][63:48], rec_desc[s][47:38], rec_accept[s], rec_count[s] - rec_tokens[s],
                             rec_count[s]));
          break;
        end
    for (int h = 0; h < HOPPERS; h++)
      for (int f = 0; f < 32; f++)
        if (queued_depth(h, f) != 0) begin
          mismatch($sformatf("hopper %0d footprint %0d still holds %0d uncopied pointers", h, f, queued_depth(h, f)));
          return;
        end
  endfunction

endmodule
