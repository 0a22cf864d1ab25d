`timescale 1ns/1ps
// Self-checking top-level testbench of Gossau-BHS
module bhs_tb;
  import bhs_pkg::*;

  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;
  logic         scan_en;
  logic [10:0]  scan_in;
  logic [10:0]  scan_out;
  logic         bm_valid;
  logic [63:0]  bm_desc;
  logic         bm_ready;
  logic         bm_count_valid;
  logic [3:0]   bm_count;
  logic         rel_valid;
  logic [15:0]  rel_handle;
  logic         rel_ready;
  logic [7:0]   copy_valid;
  logic [39:0]  copy_footprint;
  logic [511:0] copy_desc;
  logic [7:0]   copy_credit;
  logic [7:0]   bf_valid;
  logic [39:0]  bf_footprint;
  logic [7:0]   bf_idle;
  logic         slot_sync;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  bhs_top dut (.*);

  bhs_model model (.*);

  // register map
  localparam logic [15:0] ID = 16'h8000;
  localparam logic [15:0] SLOT_CTRL = 16'h8001;
  localparam logic [15:0] SLOT_CYCLES = 16'h8002;
  localparam logic [15:0] SUPERFRAME_SLOTS = 16'h8003;
  localparam logic [15:0] SLOT_STATUS = 16'h8004;
  localparam logic [15:0] DESC_COUNT = 16'h8005;
  localparam logic [15:0] TOKEN_COUNT = 16'h8006;
  localparam logic [11:0] PLAN_CTRL = 12'h600;
  localparam logic [11:0] DESC_FREE = 12'h601;
  localparam logic [11:0] NODE_FREE = 12'h602;
  localparam logic [11:0] CREDITS = 12'h603;
  localparam logic [11:0] COPY_COUNT = 12'h604;
  localparam logic [11:0] RELEASE_COUNT = 12'h605;
  localparam int WORKLOAD_GROUPS = (FOOTPRINTS + 1) / 2;
  localparam int USABLE_NODES = 512 - 2 * FOOTPRINTS;
  localparam logic [31:0] ALL_FOOTPRINTS = (FOOTPRINTS >= 32) ? 32'hffff_ffff : ((32'd1 << FOOTPRINTS) - 32'd1);

  // group tables
  localparam int TABLE_WORKLOAD = 0;
  localparam int TABLE_MIXED = 1;
  localparam int TABLE_EXHAUST = 2;
  localparam int TABLE_BROADCAST = 3;
  localparam int TABLE_BANKS = 4;
  localparam int TABLE_ALL_ONES = 5;
  localparam int TABLE_PROTOCOL = 6;
  localparam int TABLE_SPREAD = 7;
  localparam int TABLE_SINGLES = 8;
  localparam int TABLE_HALVING = 9;
  localparam int TABLE_HIGH = 10;

  // plans
  localparam int PLAN_ALL = 0;
  localparam int PLAN_MIXED = 1;
  localparam int PLAN_RESTART = 2;
  localparam int PLAN_ONE = 3;
  localparam int PLAN_DISTINCT = 4;
  localparam int PLAN_POINTER = 5;
  localparam int PLAN_GAP = 6;
  localparam int PLAN_PARTNER = 7;
  localparam int PLAN_CONTENTION = 8;
  localparam int PLAN_HIGH = 9;

  // footprints of hopper 0 in the protocol-model cases
  localparam int FP_SINGLE = 3;
  localparam int FP_FIRST = 5;
  localparam int FP_SECOND = 9;
  localparam int FP_FREED = 1;
  localparam int FP_PARTNER = 2;
  localparam int FP_PARTNER_LAST = 6;
  localparam int FP_FILLER = 12;
  localparam int FP_REFILL = 7;
  localparam int GAP_LIMIT = 12;
  localparam int FP_DEEP = 20;
  localparam int FP_RISING = 22;
  localparam int HALVING_ROUNDS = 3;
  localparam int HALVING_SLOT = 320;

  // descriptor streams
  localparam int STREAM_WORKLOAD = 0;
  localparam int STREAM_UNIFORM = 1;
  localparam int STREAM_FIXED = 2;
  localparam int STREAM_ALTERNATE = 3;

  string test;
  int unsigned seed;
  real period_ns;
  longint tb_cycle;
  int watchdog_limit;
  int bench_errors;

  // ------------------------------------------------------------------
  // random streams

  int unsigned random_state [4];

  function automatic int unsigned next_random(input int stream);
    int unsigned x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int below(input int stream, input int limit);
    return int'(next_random(stream) % limit);
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return below(stream, 100) < percent;
  endfunction

  function automatic void bench_error(input string text);
    bench_errors++;
    $display("BENCH ERROR cycle %0d: %s", tb_cycle, text);
  endfunction

  // ------------------------------------------------------------------
  // clocks

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk starts 3.3 ns late so that its edges never meet those of clk
  initial begin
    reg_clk = 1'b0;
    #3.3;
    forever begin
      reg_clk = 1'b1;
      #5.0;
      reg_clk = 1'b0;
      #5.0;
    end
  end

  always @(posedge clk)
    tb_cycle <= tb_cycle + 1;

  // ------------------------------------------------------------------
  // group tables and plans of the runs

  function automatic int footprint(input int value);
    return ((value % FOOTPRINTS) + FOOTPRINTS) % FOOTPRINTS;
  endfunction

  function automatic logic [31:0] bit_of(input int value);
    return 32'd1 << footprint(value);
  endfunction

  function automatic int unsigned hash(input int a, input int b);
    int unsigned x = 32'h9e37_79b9 * (a + 1) + 32'h85eb_ca6b * (b + 7);
    x ^= x >> 15;
    x *= 32'h2c1b_3c6d;
    x ^= x >> 12;
    return x;
  endfunction

  // one footprint of 16 to 23 in each hopper, 22 in hopper 0
  function automatic int high_footprint(input int h);
    return 16 + (h + 6) % 8;
  endfunction

  // footprint A of a halving round, 19 to 21 in hopper 0, so that the three
  // rounds give every footprint to one of the hoppers
  function automatic int halving_footprint(input int round, input int h);
    return footprint(19 + round + 3 * h);
  endfunction

  function automatic int table_groups(input int kind);
    case (kind)
      TABLE_WORKLOAD: return 17;
      TABLE_MIXED: return 16;
      TABLE_EXHAUST: return 4;
      TABLE_BROADCAST: return 4;
      TABLE_BANKS: return 4;
      TABLE_ALL_ONES: return 4;
      TABLE_PROTOCOL: return 7;
      TABLE_SPREAD: return 4;
      TABLE_SINGLES: return FOOTPRINTS;
      TABLE_HIGH: return 1;
      TABLE_HALVING: return 2 * HALVING_ROUNDS;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] table_mask(input int kind, input int h, input int g);
    logic [31:0] mask = '0;
    case (kind)
      // Two footprints in every hopper and one member descriptor in sixteen give
      // each hopper a load of 1/8, with half a token per cycle on the release port.
      TABLE_WORKLOAD:
        if (g < WORKLOAD_GROUPS)
          mask = bit_of(g + 4 * h) | bit_of(g + 4 * h + WORKLOAD_GROUPS);
      TABLE_MIXED:
        case (g)
          0: mask = bit_of(5 * h + 1);
          1: mask = (h < 4) ? (bit_of(7 * h) | bit_of(7 * h + 9)) : '0;
          2: mask = (h >= 4) ? (bit_of(3 * h) | bit_of(3 * h + 11) | bit_of(3 * h + 20)) : '0;
          3: mask = (h == 0) ? (bit_of(28) | bit_of(29) | bit_of(30) | bit_of(31)) : '0;
          4: mask = '0;
          default: begin
            int unsigned x = hash(h, g);
            if (x[0]) begin
              mask = bit_of(int'(x[12:8]));
              if (x[1])
                mask |= bit_of(int'(x[20:16]));
              if (x[2] && x[3])
                mask |= bit_of(int'(x[28:24]));
            end
          end
        endcase
      TABLE_EXHAUST:
        case (g)
          0: mask = bit_of(h + 3);
          1: mask = bit_of(h + 8) | bit_of(h + 9) | bit_of(h + 17) | bit_of(h + 26);
          2: mask = (h == 0) ? bit_of(1) : '0;
          default: mask = '0;
        endcase
      TABLE_BROADCAST:
        case (g)
          0: mask = ALL_FOOTPRINTS;
          1: for (int f = 0; f < 32; f += 2) mask |= bit_of(f);
          2: for (int f = 0; f < 16; f++) mask |= bit_of(f);
          3: mask = bit_of(h) | bit_of(h + 5) | bit_of(h + 9) | bit_of(h + 13) | bit_of(h + 21);
        endcase
      TABLE_BANKS:
        case (g)
          0: mask = (h == 0) ? bit_of(0) : '0;
          1: mask = (h == 0) ? (bit_of(0) | bit_of(1)) : '0;
          2: mask = (h == 0) ? bit_of(2) : '0;
          3: mask = (h == 0) ? bit_of(4) : '0;
        endcase
      TABLE_ALL_ONES:
        case (g)
          0: mask = 32'hffff_ffff;
          1: mask = (h == 0) ? 32'hffff_ffff : bit_of(h);
          2: mask = 32'hffff_fffe;
          3: mask = '0;
        endcase
      // only hopper 0 takes part, so its tokens reach rel_ without waiting for the arbiter
      TABLE_PROTOCOL:
        case (g)
          0: mask = (h == 0) ? bit_of(FP_SINGLE) : '0;
          1: mask = (h == 0) ? bit_of(FP_FIRST) : '0;
          2: mask = (h == 0) ? (bit_of(FP_FIRST) | bit_of(FP_SECOND)) : '0;
          3: mask = (h == 0) ? bit_of(FP_FREED) : '0;
          4: mask = (h == 0) ? (bit_of(FP_PARTNER) | bit_of(FP_PARTNER_LAST)) : '0;
          5: mask = (h == 0) ? bit_of(FP_FILLER) : '0;
          6: mask = (h == 0) ? bit_of(FP_REFILL) : '0;
        endcase
      // group g has one footprint in hopper g alone
      TABLE_SPREAD: mask = (h == g) ? bit_of(FP_SINGLE) : '0;
      TABLE_SINGLES: mask = bit_of(g);
      TABLE_HIGH: mask = (g == 0) ? bit_of(high_footprint(h)) : '0;
      // group 2r holds footprint A of round r, and group 2r + 1 footprint B across from it
      TABLE_HALVING: mask = bit_of(halving_footprint(g / 2, h) + (g % 2) * FOOTPRINTS / 2);
      default: mask = '0;
    endcase
    return mask;
  endfunction

  // every footprint is allowed in at least one entry of every plan kind
  function automatic logic [31:0] plan_allowed(input int kind, input int plan, input int h, input int e);
    case (kind)
      PLAN_ALL: return ALL_FOOTPRINTS;
      PLAN_MIXED:
        case (e % 4)
          0: return ALL_FOOTPRINTS;
          1: return ALL_FOOTPRINTS & 32'h0000_ffff;
          2: return ALL_FOOTPRINTS;
          default: return ALL_FOOTPRINTS & 32'hffff_0001;
        endcase
      PLAN_RESTART:
        if (plan == 0)
          return (e == 0) ? (ALL_FOOTPRINTS & 32'h5555_5555) : ALL_FOOTPRINTS;
        else
          return (e == 0) ? (ALL_FOOTPRINTS & 32'haaaa_aaaa) : ALL_FOOTPRINTS;
      PLAN_ONE: return (e == 0) ? 32'h0000_0001 : ALL_FOOTPRINTS;
      PLAN_DISTINCT: return ALL_FOOTPRINTS & ~bit_of(e);
      PLAN_POINTER: return (h == 0) ? bit_of(FP_SINGLE) : ALL_FOOTPRINTS;
      PLAN_GAP:
        if (h != 0)
          return ALL_FOOTPRINTS;
        else
          case (e)
            0: return bit_of(FP_FIRST);
            1: return bit_of(FP_SECOND);
            default: return bit_of(FP_SINGLE);
          endcase
      PLAN_PARTNER:
        if (h != 0)
          return ALL_FOOTPRINTS;
        else
          return (e == 0) ? (bit_of(FP_FREED) | bit_of(FP_PARTNER) | bit_of(FP_PARTNER_LAST) | bit_of(FP_REFILL))
                          : bit_of(FP_FILLER);
      PLAN_CONTENTION:
        if (h != 0)
          return ALL_FOOTPRINTS;
        else
          case (e)
            0: return bit_of(0);
            1: return bit_of(4);
            2: return ALL_FOOTPRINTS;
            default: return '0;
          endcase
      PLAN_HIGH: return bit_of(high_footprint(h));
      default: return ALL_FOOTPRINTS;
    endcase
  endfunction

  function automatic int plan_limit(input int kind, input int plan, input int h, input int e);
    case (kind)
      PLAN_MIXED: return (e % 4 == 2) ? 6 + h : 0;
      PLAN_RESTART: return (e == 0) ? 0 : 2 + e % 3;
      PLAN_DISTINCT: return 500 + e;
      PLAN_GAP: return (h == 0 && e == 0) ? GAP_LIMIT : 0;
      default: return 0;
    endcase
  endfunction

  // ------------------------------------------------------------------
  // buffer manager

  bit          traffic_on;
  bit          offer_early;
  int          stream_kind;
  int          offer_percent;
  int          fixed_group;
  int          alternate_groups [4];
  int          generated;
  int          taken;
  logic [15:0] next_handle;
  int          workload_order [WORKLOAD_GROUPS];

  function automatic logic [15:0] fresh_handle();
    for (int i = 0; i < 65536; i++) begin
      next_handle++;
      if (model.handle_record[next_handle] == -1 && !(bm_valid && bm_desc[63:48] == next_handle))
        return next_handle;
    end
    bench_error("no free handle");
    return next_handle;
  endfunction

  function automatic int choose_group();
    int group;
    case (stream_kind)
      STREAM_WORKLOAD: begin
        if (generated % 16 != 0)
          group = 16;
        else begin
          int position = (generated / 16) % WORKLOAD_GROUPS;
          if (position == 0)
            for (int i = WORKLOAD_GROUPS - 1; i > 0; i--) begin
              int j = below(0, i + 1);
              int swap = workload_order[i];
              workload_order[i] = workload_order[j];
              workload_order[j] = swap;
            end
          group = workload_order[position];
        end
      end
      STREAM_UNIFORM: group = below(0, table_groups(TABLE_MIXED));
      STREAM_ALTERNATE: group = alternate_groups[generated % 4];
      default: group = fixed_group;
    endcase
    return group;
  endfunction

  function automatic logic [63:0] make_descriptor();
    logic [63:0] desc;
    desc[63:48] = fresh_handle();
    desc[47:38] = 10'(choose_group());
    desc[37:6] = next_random(0);
    desc[5:0] = 6'(generated);
    generated++;
    return desc;
  endfunction

  always @(posedge clk) begin
    if (bm_valid && bm_ready === 1'b1)
      taken++;
    if (!traffic_on)
      bm_valid <= 1'b0;
    else if (!bm_valid || bm_ready === 1'b1) begin
      if (chance(0, offer_percent) && (!offer_early || tb_cycle - model.last_slot_start < 12)) begin
        bm_valid <= 1'b1;
        bm_desc <= make_descriptor();
      end
      else
        bm_valid <= 1'b0;
    end
  end

  // set while offer_group waits for bm_ready before it drives a descriptor
  bit offer_waiting;

  // One descriptor in the current cycle, driven at the falling edge. The buffer
  // manager's own process drops bm_valid again at the next rising edge while
  // its traffic is off.
  task automatic offer_group(input int group, output longint accepted, output logic [63:0] desc);
    @(negedge clk);
    offer_waiting = 1'b1;
    while (bm_ready !== 1'b1)
      @(negedge clk);
    offer_waiting = 1'b0;
    stream_kind = STREAM_FIXED;
    fixed_group = group;
    desc = make_descriptor();
    bm_desc = desc;
    bm_valid = 1'b1;
    accepted = model.cycle;
  endtask

  // ------------------------------------------------------------------
  // framers: one credit back a fixed delay after each copy

  localparam int FRAMER_QUIET = 32;

  bit credit_on [HOPPERS];
  int credit_percent;
  int credit_delay;
  int credit_owed [HOPPERS];
  int credit_due [HOPPERS][64];
  int credit_outstanding [HOPPERS];
  int credit_kick [HOPPERS];
  int framer_places;
  int framer_initial [HOPPERS];
  int framer_sent [HOPPERS];
  int framer_received [HOPPERS];
  int rise_cycles;

  // A framer drops everything while rst_n is low and stays silent for the
  // first 32 cycles after it rises, counted from the pin because it can't see
  // R. Credits granted in that time wait in credit_owed.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      rise_cycles = 0;
      for (int h = 0; h < HOPPERS; h++) begin
        credit_owed[h] = 0;
        credit_outstanding[h] = 0;
        credit_kick[h] = 0;
        framer_initial[h] = 0;
        framer_sent[h] = 0;
        framer_received[h] = 0;
        for (int i = 0; i < 64; i++)
          credit_due[h][i] = 0;
      end
      copy_credit <= '0;
    end
    else if (rise_cycles < FRAMER_QUIET - 1) begin
      rise_cycles++;
      copy_credit <= '0;
    end
    else begin
      // the value driven here is the pulse of the next cycle, rise + 32 the first time
      if (rise_cycles == FRAMER_QUIET - 1)
        for (int h = 0; h < HOPPERS; h++)
          framer_initial[h] = framer_places;
      rise_cycles = FRAMER_QUIET;
      for (int h = 0; h < HOPPERS; h++) begin
        bit pulse;

        // overrun: a copy with no credit returned for it
        if (copy_valid[h] === 1'b1) begin
          framer_received[h]++;
          if (framer_received[h] > framer_sent[h])
            bench_error($sformatf("framer %0d overrun: copy %0d with %0d credits returned", h, framer_received[h],
                                  framer_sent[h]));
          credit_due[h][(tb_cycle + credit_delay) % 64]++;
          credit_outstanding[h]--;
        end
        if (copy_credit[h] === 1'b1)
          framer_sent[h]++;

        credit_owed[h] += credit_due[h][tb_cycle % 64];
        credit_due[h][tb_cycle % 64] = 0;
        pulse = credit_on[h] && credit_owed[h] > 0 && credit_outstanding[h] < 63 && chance(1, credit_percent);
        // a kick is one pulse at a chosen cycle, outside the owed credits
        if (framer_initial[h] > 0) begin
          framer_initial[h]--;
          credit_outstanding[h]++;
          pulse = 1'b1;
        end
        else if (credit_kick[h] > 0) begin
          credit_kick[h]--;
          credit_outstanding[h]++;
          pulse = 1'b1;
        end
        else if (pulse) begin
          credit_owed[h]--;
          credit_outstanding[h]++;
        end
        copy_credit[h] <= pulse;
      end
    end
  end

  task automatic grant_credits(input int count);
    for (int h = 0; h < HOPPERS; h++)
      credit_owed[h] += count;
  endtask

  // ------------------------------------------------------------------
  // release port

  int rel_percent;

  always @(posedge clk)
    rel_ready <= chance(2, rel_percent);

  // ------------------------------------------------------------------
  // register port, driven and sampled on the falling edge of reg_clk

  localparam int REG_WAIT_LIMIT = 4000;
  realtime last_reg_edge = -1.0;

  task automatic reg_edge();
    @(negedge reg_clk);
    last_reg_edge = $realtime;
  endtask

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, input bit now = 1'b0, input int hold = 0);
    int waited;
    if ($realtime != last_reg_edge && !now)
      reg_edge();
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    waited = 0;
    do begin
      reg_edge();
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_WAIT_LIMIT);
    if (reg_ack !== 1'b1)
      bench_error($sformatf("no acknowledge for %h", addr));
    rdata = reg_rdata;
    repeat (hold)
      reg_edge();
    reg_req = 1'b0;
    waited = 0;
    do begin
      reg_edge();
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_WAIT_LIMIT);
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read_word(input logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic reg_read_only(input logic [15:0] addr);
    logic [31:0] unused;
    reg_access(1'b0, addr, '0, unused);
  endtask

  function automatic logic [15:0] hopper_addr(input int h, input logic [11:0] offset);
    return {4'(h), offset};
  endfunction

  function automatic logic [15:0] plan_addr(input int h, input int plan, input int e, input int word);
    return {4'(h), 4'(4 + plan), 7'(e), 1'(word)};
  endfunction

  // ------------------------------------------------------------------
  // waiting on the core domain

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (bm_ready !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (bm_ready !== 1'b1)
      bench_error("bm_ready did not rise after reset");
  endtask

  // a slot_sync pulse is sampled at the end of the cycle in which it is high
  task automatic pulse_sync();
    @(negedge clk);
    while (model.cycle - model.last_slot_start < 16)
      @(negedge clk);
    slot_sync = 1'b1;
    @(negedge clk);
    slot_sync = 1'b0;
  endtask

  // wait until a slot has just started, so that a short access ends within it
  task automatic wait_slot_start(input int after);
    longint seen = model.last_slot_start;
    @(negedge clk);
    while (model.last_slot_start == seen)
      @(negedge clk);
    cycles(after);
  endtask

  task automatic wait_frame_start(input int after);
    longint seen = model.last_frame_start;
    @(negedge clk);
    while (model.last_frame_start == seen)
      @(negedge clk);
    cycles(after);
  endtask

  task automatic wait_slot_index(input int index, input int after);
    do
      wait_slot_start(0);
    while (model.slot_index != index);
    cycles(after);
  endtask

  // cycles from a kick at a falling edge to the copy that the kicked credit lets out
  task automatic kick_delay(input int h, output int delay);
    int copies = model.hopper_copies[h];
    longint kicked = model.cycle;
    credit_kick[h]++;
    while (model.hopper_copies[h] == copies && model.cycle < kicked + 100)
      @(negedge clk);
    delay = int'(model.cycle - 1 - kicked);
    if (model.hopper_copies[h] == copies)
      bench_error($sformatf("hopper %0d sent no copy after a credit with a pointer queued", h));
  endtask

  // hopper 0 alone, or every hopper
  task automatic kick_hoppers(input bit every);
    for (int h = 0; h < (every ? HOPPERS : 1); h++)
      credit_kick[h]++;
  endtask

  // a descriptor in cycle a and a credit kick in cycle a + after, either order
  task automatic offer_then_kick(input int group, input int after, output longint accepted, output logic [63:0] desc,
                                 input bit every = 1'b0);
    if (after >= 0) begin
      offer_group(group, accepted, desc);
      cycles(after);
      kick_hoppers(every);
    end
    else begin
      @(negedge clk);
      kick_hoppers(every);
      repeat (-after - 1)
        @(negedge clk);
      offer_group(group, accepted, desc);
    end
  endtask

  task automatic expect_free(input logic [11:0] offset, input int expected);
    logic [31:0] value;
    reg_read_word(hopper_addr(0, offset), value);
    if (value != 32'(expected))
      bench_error($sformatf("hopper 0 register %h reads %0d, expected %0d", offset, value, expected));
  endtask

  // every hopper, once its queues are empty
  task automatic expect_all_free();
    logic [31:0] value;
    for (int h = 0; h < HOPPERS; h++) begin
      reg_read_word(hopper_addr(h, DESC_FREE), value);
      if (value != 32'd256)
        bench_error($sformatf("hopper %0d reports %0d free slots with its queues empty", h, value));
      reg_read_word(hopper_addr(h, NODE_FREE), value);
      if (value != 32'(USABLE_NODES))
        bench_error($sformatf("hopper %0d reports %0d free nodes with its queues empty", h, value));
    end
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    traffic_on = 1'b0;
    rel_percent = 100;
    for (int h = 0; h < HOPPERS; h++)
      credit_on[h] = 1'b1;
    credit_percent = 100;
    while (!model.drained() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!model.drained())
      bench_error($sformatf("queues not drained after %0d cycles, %0d descriptors outstanding",
                            limit, model.outstanding));
    cycles(32);
  endtask

  // ------------------------------------------------------------------
  // protocol-model cases seen at the ports

  localparam int COVER_PUSH_POP = 0;
  localparam int COVER_DWELL_GAP = 1;
  localparam int COVER_PARTNER = 2;
  localparam int COVER_CONTENTION = 3;
  localparam int COVER_TOKEN = 4;
  localparam int COVER_RESET_CREDITS = 5;
  localparam int COVER_CREDITS_DROPPED = 6;
  localparam int COVER_GATED_RESET = 7;
  localparam int COVER_LOST_CYCLE = 8;
  localparam int COVERS = 9;
  // shortest gap seen, a unicast pointer pushed onto the open dwell's empty list with a credit held
  localparam int TOKEN_GAP_CLOSE = 6;

  string  cover_name [COVERS] = '{"push_pop", "dwell_gap", "partner_half", "bank_contention", "token_gap",
                                   "reset_credits", "credits_dropped", "gated_reset", "lost_cycle"};
  int     cover_hits [COVERS];
  bit     cover_wanted [COVERS];
  int     contention_cover;
  int     token_gap_least;
  bit     rel_taken_last;
  bit     rel_valid_last;
  longint copy_last_cycle [HOPPERS];
  logic [63:0] copy_last_desc [HOPPERS];
  int     copy_last_footprint [HOPPERS];
  bit     report_since_copy [HOPPERS];
  logic [63:0] partner_desc;
  longint partner_offer;

  initial begin
    for (int i = 0; i < COVERS; i++)
      cover_hits[i] = 0;
    token_gap_least = 1000;
    rel_taken_last = 1'b0;
    rel_valid_last = 1'b0;
    partner_offer = -1000;
    for (int h = 0; h < HOPPERS; h++) begin
      copy_last_cycle[h] = -1000;
      report_since_copy[h] = 1'b0;
    end
  end

  // no other member descriptor of hopper h in the 16 cycles before this one
  function automatic bit quiet_before(input int h, input int record);
    for (int back = 1; back < 64; back++) begin
      int other = (record - back + 65536) % 65536;
      if (model.rec_accept[other] < model.rec_accept[record] - 16 || model.rec_accept[other] > model.rec_accept[record])
        return 1'b1;
      if (model.rec_mask[other][h] != '0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Sampled at the falling edge, where the ports show cycle model.cycle and the
  // model holds the state left by the cycle before.
  always @(negedge clk) begin
    longint now;
    int f;
    logic [63:0] desc;
    int head;
    int next;
    int record;
    longint gap;
    now = model.cycle;
    if (model.core_up()) begin
      for (int h = 0; h < HOPPERS; h++) begin
        if (copy_valid[h] === 1'b1) begin
          f = int'(copy_footprint[5*h +: 5]);
          desc = copy_desc[64*h +: 64];

          // Pop of a one-pointer list in the cycle of a push onto it: the copy
          // leaves 3 cycles after the pop, and a descriptor accepted in a reaches
          // an idle hopper's push lane in a + 8.
          if (f < FOOTPRINTS && model.queued_depth(h, f) == 2) begin
            head = model.list_record[h][f][model.list_read[h][f] % 512];
            next = model.list_record[h][f][(model.list_read[h][f] + 1) % 512];
            if (model.rec_desc[head] == desc && model.rec_accept[next] == now - 11
                && model.ones(model.rec_mask[next][h]) <= 2 && quiet_before(h, next))
              cover_hits[COVER_PUSH_POP]++;
          end

          // One descriptor as the last copy of a dwell and the first of the next.
          // The last copy leaves by S' + 2 and the next dwell's first at S' + 7.
          if (report_since_copy[h] && copy_last_desc[h] == desc && copy_last_footprint[h] != f
              && now - copy_last_cycle[h] <= 5)
            cover_hits[COVER_DWELL_GAP]++;

          // copy of the partner slot's descriptor popped in the cycle that allocate refills the freed slot
          if (h == 0 && desc == partner_desc && f == FP_PARTNER && now == partner_offer + 9)
            cover_hits[COVER_PARTNER]++;

          copy_last_cycle[h] = now;
          copy_last_desc[h] = desc;
          copy_last_footprint[h] = f;
          report_since_copy[h] = 1'b0;
        end
        if (bf_valid[h] === 1'b1)
          report_since_copy[h] = 1'b1;
      end

      // a token first shows on rel_ only after the cycle of its count
      if (rel_valid === 1'b1 && (!rel_valid_last || rel_taken_last)) begin
        record = model.handle_record[rel_handle];
        if (record >= 0) begin
          gap = now - (model.rec_accept[record] + 10);
          if (gap <= 0)
            bench_error($sformatf("token for handle %h on rel_ %0d cycles after its count", rel_handle, gap));
          if (gap < token_gap_least)
            token_gap_least = int'(gap);
          if (gap <= TOKEN_GAP_CLOSE)
            cover_hits[COVER_TOKEN]++;
        end
      end
    end
    rel_valid_last = rel_valid === 1'b1;
    rel_taken_last = rel_valid === 1'b1 && rel_ready === 1'b1;
  end

  // Both measures read the ports only. A contention cycle is one in which a
  // descriptor waits at the ingress (bm_valid high, or the bench waiting to
  // offer one, with bm_ready low) while hopper 0 puts out a copy. The quiet count is the number of cycles since any
  // descriptor, copy, report or release token last showed on the ports.
  int ready_low_copying;
  int port_quiet_cycles;

  always @(negedge clk) begin
    if (model.core_up() && contention_cover >= 0) begin
      if ((bm_valid === 1'b1 || offer_waiting) && bm_ready === 1'b0 && copy_valid[0] === 1'b1)
        cover_hits[contention_cover]++;
      if (bm_ready === 1'b0 && copy_valid[0] === 1'b1)
        ready_low_copying++;
    end
    if (bm_valid === 1'b1 || copy_valid !== 8'h00 || bf_valid !== 8'h00 || rel_valid === 1'b1)
      port_quiet_cycles = 0;
    else if (port_quiet_cycles < 1000000)
      port_quiet_cycles++;
  end

  // first credit pulse of each framer since rst_n last rose
  longint first_pulse [HOPPERS];

  always @(negedge clk) begin
    for (int h = 0; h < HOPPERS; h++)
      if (rst_n !== 1'b1)
        first_pulse[h] = -1;
      else if (copy_credit[h] === 1'b1 && first_pulse[h] < 0)
        first_pulse[h] = model.cycle;
  end

  task automatic report_covers();
    for (int i = 0; i < COVERS; i++) begin
      if (cover_wanted[i])
        $display("cover %s %0d (required)", cover_name[i], cover_hits[i]);
      else
        $display("cover %s %0d", cover_name[i], cover_hits[i]);
      if (cover_wanted[i] && cover_hits[i] == 0)
        bench_error($sformatf("case %s was never hit", cover_name[i]));
    end
    if (token_gap_least < 1000)
      $display("closest token after its count: %0d cycles", token_gap_least);
  endtask

  // ------------------------------------------------------------------
  // set-up shared by the runs

  task automatic reset_both();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cycles(40);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
  endtask

  task automatic write_groups(input int kind);
    for (int g = 0; g < table_groups(kind); g++)
      for (int h = 0; h < HOPPERS; h++)
        reg_write_word(hopper_addr(h, 12'(g)), table_mask(kind, h, g));
  endtask

  task automatic write_plan(input int kind, input int plan, input int entries);
    for (int h = 0; h < HOPPERS; h++)
      for (int e = 0; e < entries; e++) begin
        reg_write_word(plan_addr(h, plan, e, 0), plan_allowed(kind, plan, h, e));
        reg_write_word(plan_addr(h, plan, e, 1), 32'(plan_limit(kind, plan, h, e)));
      end
  endtask

  task automatic arm_swap();
    for (int h = 0; h < HOPPERS; h++)
      reg_write_word(hopper_addr(h, PLAN_CTRL), 32'd1);
  endtask

  // Plan 0 is active after reset and ignores writes, so the plan is written
  // into plan 1 and made active by the swap at the first slot start.
  task automatic bring_up(input int table_kind, input int plan_kind, input int slot_length,
                          input int frame, input int credits, input bit both_plans);
    reset_both();
    grant_credits(credits);
    reg_write_word(SLOT_CYCLES, 32'(slot_length));
    reg_write_word(SUPERFRAME_SLOTS, 32'(frame));
    write_groups(table_kind);
    write_plan(plan_kind, 1, frame);
    arm_swap();
    reg_write_word(SLOT_CTRL, 32'd1);
    pulse_sync();
    if (both_plans) begin
      wait_slot_start(4);
      write_plan(plan_kind, 0, frame);
    end
  endtask

  task automatic read_counters();
    for (int h = 0; h < HOPPERS; h++) begin
      reg_read_only(hopper_addr(h, DESC_FREE));
      reg_read_only(hopper_addr(h, NODE_FREE));
      reg_read_only(hopper_addr(h, CREDITS));
      reg_read_only(hopper_addr(h, COPY_COUNT));
      reg_read_only(hopper_addr(h, RELEASE_COUNT));
      reg_read_only(hopper_addr(h, PLAN_CTRL));
    end
    reg_read_only(DESC_COUNT);
    reg_read_only(TOKEN_COUNT);
    reg_read_only(SLOT_STATUS);
  endtask

  // ------------------------------------------------------------------
  // runs

  task automatic run_workload();
    stream_kind = STREAM_WORKLOAD;
    offer_percent = 100;
    credit_delay = 8;
    bring_up(TABLE_WORKLOAD, PLAN_ALL, 64, 4, 32, 1'b0);
    @(negedge clk);
    while (model.last_slot_start < 0)
      @(negedge clk);
    traffic_on = 1'b1;
    model.offering = 1'b1;
    cycles(2048);
    model.measuring = 1'b1;
    cycles(8192);
    model.measuring = 1'b0;
    model.offering = 1'b0;
    drain(6000);
    read_counters();
  endtask

  task automatic run_idle();
    credit_delay = 8;
    bring_up(TABLE_WORKLOAD, PLAN_ALL, 64, 4, 32, 1'b0);
    cycles(4096);
    read_counters();
  endtask

  int held_at_reset [HOPPERS];

  // rst_n alone, with descriptors offered in every cycle through it and after it
  task automatic core_reset_pulse(input int length);
    @(negedge clk);
    for (int h = 0; h < HOPPERS; h++)
      held_at_reset[h] = model.credit_pulses[h] - model.hopper_copies[h];
    rst_n = 1'b0;
    offer_percent = 100;
    cycles(length);
    rst_n = 1'b1;
  endtask

  // The framers' initial credits go out from rise + 32, one a cycle. With
  // returns held back, every hopper must send exactly that many copies, and
  // CREDITS must read the initial credits alone before the slot unit runs.
  task automatic reset_credit_case();
    logic [31:0] value;
    longint started;
    bit missing;
    while (model.cycle < model.reset_rise + FRAMER_QUIET + framer_places + 2)
      @(negedge clk);
    for (int h = 0; h < HOPPERS; h++) begin
      if (first_pulse[h] != model.reset_rise + FRAMER_QUIET)
        bench_error($sformatf("framer %0d sent its first credit %0d cycles after rst_n rose", h,
                              first_pulse[h] - model.reset_rise));
      credit_on[h] = 1'b0;
      reg_read_word(hopper_addr(h, CREDITS), value);
      if (value != 32'(framer_places))
        bench_error($sformatf("hopper %0d holds %0d credits after the reset, its framer returned %0d", h, value,
                              framer_places));
      else if (held_at_reset[h] > 0)
        cover_hits[COVER_CREDITS_DROPPED]++;
    end
    reg_write_word(SUPERFRAME_SLOTS, 32'd4);
    reg_write_word(SLOT_CYCLES, 32'd64);
    reg_write_word(SLOT_CTRL, 32'd1);
    pulse_sync();
    started = model.cycle;
    do begin
      @(negedge clk);
      missing = 1'b0;
      for (int h = 0; h < HOPPERS; h++)
        if (model.hopper_copies[h] < framer_places)
          missing = 1'b1;
    end while (missing && model.cycle < started + 600);
    cycles(20);
    for (int h = 0; h < HOPPERS; h++) begin
      if (model.hopper_copies[h] == framer_places)
        cover_hits[COVER_RESET_CREDITS]++;
      else
        bench_error($sformatf("hopper %0d sent %0d copies on the %0d credits returned after the reset", h,
                              model.hopper_copies[h], framer_places));
      credit_on[h] = 1'b1;
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    stream_kind = STREAM_UNIFORM;
    offer_percent = 14;
    credit_delay = 5;
    credit_percent = 70;
    rel_percent = 80;
    framer_places = 4;
    cover_wanted[COVER_RESET_CREDITS] = 1'b1;
    cover_wanted[COVER_CREDITS_DROPPED] = 1'b1;
    bring_up(TABLE_MIXED, PLAN_MIXED, 64, 4, 0, 1'b1);
    traffic_on = 1'b1;
    for (int round = 0; round < 3; round++) begin
      cycles(1500 + below(3, 300));

      // First round: a descriptor and a CREDITS read in the first cycle after
      // the reset. The bench can insist on a read of 0 only when the
      // acknowledge comes before the framers' first pulse.
      if (round == 0) begin
        core_reset_pulse(20 + below(3, 10));
        fork
          begin
            reg_access(1'b0, hopper_addr(0, CREDITS), '0, value, 1'b1);
            if (model.access_ack < model.reset_rise + FRAMER_QUIET) begin
              if (value != 0)
                bench_error($sformatf("hopper 0 reads %0d credits in R, expected none", value));
              else if (held_at_reset[0] > 0)
                cover_hits[COVER_CREDITS_DROPPED]++;
            end
            else
              $display("CREDITS read after R acknowledged %0d cycles after rst_n rose, value %0d checked against the model only",
                       model.access_ack - model.reset_rise, value);
            reg_write_word(SLOT_CYCLES, 32'd80);
            reg_read_word(SLOT_CYCLES, value);
            if (value != 32'd80)
              bench_error($sformatf("SLOT_CYCLES reads %0d after the write after reset", value));
          end
          wait_ready();
        join
      end

      // Later rounds: a group write still waiting for its acknowledge when rst_n
      // falls. The last reset is the shortest allowed, so the core side leaves
      // it while the register-port side still holds the request up.
      else begin
        fork
          reg_write_word(hopper_addr(3, 12'd20), 32'h0000_0f0f);
          begin
            wait (reg_req === 1'b1);
            cycles(3);
            core_reset_pulse((round == 2) ? 16 : 20 + below(3, 10));
            wait_ready();
          end
        join
        reg_read_only(hopper_addr(3, 12'd20));
      end
      offer_percent = 14;
      reg_read_only(SLOT_CTRL);
      reg_read_only(hopper_addr(0, PLAN_CTRL));
      reset_credit_case();
    end
    cycles(1500);
    drain(8000);
    read_counters();
  endtask

  // one access cut short by reg_rst_n, then one raised in the first cycle after it
  task automatic cut_access(input bit write, input logic [15:0] addr, input logic [31:0] data, input int delay,
                            input bit follow_write, input logic [15:0] follow_addr, input logic [31:0] follow_data);
    logic [31:0] unused;
    if ($realtime != last_reg_edge)
      reg_edge();
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    repeat (delay)
      reg_edge();
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (4 + below(3, 3))
      reg_edge();
    reg_rst_n = 1'b1;
    reg_access(follow_write, follow_addr, follow_data, unused);
  endtask

  // The write repeats the group's own mask, because the bench cannot tell
  // whether the core side makes it, and descriptors of that group are in flight.
  task automatic early_cut(input logic [15:0] addr, input logic [31:0] data);
    if ($realtime != last_reg_edge)
      reg_edge();
    reg_rst_n = 1'b0;
    reg_edge();
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = addr;
    reg_wdata = data;
    reg_edge();
    reg_req = 1'b0;
    repeat (4)
      reg_edge();
    reg_rst_n = 1'b1;
    reg_read_only(addr);
  endtask

  task automatic run_reg_reset();
    stream_kind = STREAM_UNIFORM;
    offer_percent = 14;
    credit_delay = 6;
    credit_percent = 100;
    rel_percent = 100;
    bring_up(TABLE_MIXED, PLAN_MIXED, 64, 4, 32, 1'b1);

    // group 15 shares a table word with groups 12 to 14, which carry traffic
    for (int h = 0; h < HOPPERS; h++) begin
      reg_write_word(hopper_addr(h, 12'd15), 32'h0000_0003);
      reg_write_word(plan_addr(h, 0, 5, 0), 32'h0000_00ff);
    end
    stream_kind = STREAM_ALTERNATE;
    alternate_groups = '{12, 13, 14, 0};
    traffic_on = 1'b1;
    cycles(400);
    for (int round = 0; round < 12; round++) begin
      int h = round % HOPPERS;
      int delay = 1 + round % 4;
      logic [31:0] mask = 32'h1 << (round + 4);
      case (round % 3)
        0: cut_access(1'b1, hopper_addr(h, 12'd15), mask, delay, 1'b1, hopper_addr(h, 12'd14), table_mask(TABLE_MIXED, h, 14));
        1: cut_access(1'b0, plan_addr(h, 1, 1, 0), '0, delay, 1'b1, hopper_addr(h, 12'd15), mask);
        default: cut_access(1'b1, plan_addr(h, 0, 5, 0), mask, delay, 1'b0, hopper_addr(h, 12'd15), '0);
      endcase
      reg_read_only(hopper_addr(h, 12'd15));
      reg_read_only(hopper_addr(h, 12'd14));
      reg_read_only(hopper_addr(h, 12'd13));
      reg_read_only(plan_addr(h, 0, 5, 0));
      cycles(below(3, 200));
    end

    // reg_rst_n falls a reg_clk cycle before the request, so the register-port
    // side drops the request while the core side is still writing the group
    for (int h = 0; h < HOPPERS; h += 3)
      early_cut(hopper_addr(h, 12'd13), table_mask(TABLE_MIXED, h, 13));

    // a top register cut short, then a read of it
    cut_access(1'b0, ID, '0, 2, 1'b0, ID, '0);
    cut_access(1'b0, hopper_addr(2, CREDITS), '0, 1, 1'b0, DESC_COUNT, '0);
    drain(8000);
    read_counters();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    reset_both();

    // reset values
    reg_read_only(ID);
    reg_read_only(SLOT_CTRL);
    reg_read_only(SLOT_CYCLES);
    reg_read_only(SUPERFRAME_SLOTS);
    reg_read_only(SLOT_STATUS);
    reg_read_only(DESC_COUNT);
    reg_read_only(TOKEN_COUNT);
    reg_read_only(16'h8007);
    reg_read_only(16'h8fff);
    for (int h = 0; h < HOPPERS; h++) begin
      for (int offset = 12'h600; offset <= 12'h609; offset++)
        reg_read_only(hopper_addr(h, 12'(offset)));
      reg_read_only(hopper_addr(h, 12'hfff));
    end
    for (int space = 9; space < 16; space++) begin
      reg_write_word({4'(space), 12'(space * 37)}, 32'hdead_beef);
      reg_read_only({4'(space), 12'(space * 37)});
    end

    // reg_req held a cycle past the acknowledge
    for (int h = 0; h < HOPPERS; h += 4) begin
      logic [31:0] unused;
      reg_access(1'b0, hopper_addr(h, DESC_FREE), '0, unused, 1'b0, 1);
    end
    reg_access(1'b0, ID, '0, value, 1'b0, 2);

    // read-only and reserved registers ignore writes
    reg_write_word(ID, 32'h1234_5678);
    reg_write_word(SLOT_STATUS, 32'hffff_ffff);
    reg_write_word(DESC_COUNT, 32'h55);
    reg_write_word(TOKEN_COUNT, 32'h66);
    reg_write_word(16'h8007, 32'h77);
    reg_read_only(ID);
    reg_read_only(SLOT_STATUS);
    reg_read_only(DESC_COUNT);
    reg_read_only(TOKEN_COUNT);
    reg_read_only(16'h8007);
    for (int h = 0; h < HOPPERS; h += 3)
      for (int offset = 12'h601; offset <= 12'h60a; offset++) begin
        reg_write_word(hopper_addr(h, 12'(offset)), 32'h3ff);
        reg_read_only(hopper_addr(h, 12'(offset)));
      end

    // slot registers store their value in use
    reg_write_word(SLOT_CYCLES, 32'd5);
    reg_read_only(SLOT_CYCLES);
    reg_write_word(SLOT_CYCLES, 32'h0001_2345);
    reg_read_only(SLOT_CYCLES);
    reg_write_word(SLOT_CYCLES, 32'd16);
    reg_read_only(SLOT_CYCLES);
    reg_write_word(SUPERFRAME_SLOTS, 32'd0);
    reg_read_only(SUPERFRAME_SLOTS);
    reg_write_word(SUPERFRAME_SLOTS, 32'd200);
    reg_read_only(SUPERFRAME_SLOTS);
    reg_write_word(SUPERFRAME_SLOTS, 32'h105);
    reg_read_only(SUPERFRAME_SLOTS);
    reg_write_word(SLOT_CTRL, 32'hffff_fffe);
    reg_read_only(SLOT_CTRL);

    // group table words, four groups each, with bits dropped at FOOTPRINTS
    for (int g = 40; g < 48; g++)
      for (int h = 0; h < HOPPERS; h += 2) begin
        reg_write_word(hopper_addr(h, 12'(g)), hash(h, g));
        reg_read_only(hopper_addr(h, 12'(g)));
      end
    for (int g = 40; g < 48; g++)
      reg_read_only(hopper_addr(2, 12'(g)));
    reg_write_word(hopper_addr(5, 12'h3ff), 32'hffff_ffff);
    reg_read_only(hopper_addr(5, 12'h3ff));

    // plans: the active plan ignores writes, the shadow takes them
    for (int e = 0; e < 4; e++) begin
      reg_write_word(plan_addr(1, 0, e, 0), 32'h1111_0000 + e);
      reg_write_word(plan_addr(1, 1, e, 0), 32'h2222_0000 + e);
      reg_write_word(plan_addr(1, 1, e, 1), 32'hffff_fc00 + e);
    end
    for (int e = 0; e < 4; e++) begin
      reg_read_only(plan_addr(1, 1, e, 0));
      reg_read_only(plan_addr(1, 1, e, 1));
    end
    reg_write_word(hopper_addr(1, PLAN_CTRL), 32'd1);
    reg_read_only(hopper_addr(1, PLAN_CTRL));
    reg_write_word(hopper_addr(1, PLAN_CTRL), 32'd0);
    reg_read_only(hopper_addr(1, PLAN_CTRL));

    // slot unit running, then a swap armed and disarmed
    stream_kind = STREAM_UNIFORM;
    offer_percent = 10;
    credit_delay = 6;
    credit_percent = 100;
    rel_percent = 100;
    grant_credits(32);
    reg_write_word(SLOT_CYCLES, 32'd128);
    reg_write_word(SUPERFRAME_SLOTS, 32'd4);
    write_groups(TABLE_MIXED);
    write_plan(PLAN_MIXED, 1, 4);
    arm_swap();
    reg_read_only(hopper_addr(6, PLAN_CTRL));
    reg_write_word(SLOT_CTRL, 32'd1);
    pulse_sync();
    wait_slot_start(4);
    for (int h = 0; h < HOPPERS; h++)
      reg_read_only(hopper_addr(h, PLAN_CTRL));
    write_plan(PLAN_MIXED, 0, 4);
    traffic_on = 1'b1;

    // plan reads against the dwell units' own reads
    for (int round = 0; round < 24; round++)
      reg_read_only(plan_addr(round % HOPPERS, round % 2, round % 4, round / 4 % 2));

    // counters while traffic flows
    for (int round = 0; round < 3; round++) begin
      read_counters();
      reg_read_only(plan_addr(round, 1, round, 0));
      reg_read_only(plan_addr(round, 0, round, 1));
    end

    // group-table writes against traffic on the other groups of the same word
    for (int round = 0; round < 16; round++) begin
      int h = below(3, HOPPERS);
      reg_write_word(hopper_addr(h, 12'd16 + 12'(round % 4)), hash(round, h));
      reg_read_only(hopper_addr(h, 12'd16 + 12'(round % 4)));
      reg_write_word(hopper_addr(h, 12'd7), table_mask(TABLE_MIXED, h, 7));
      reg_read_only(hopper_addr(h, 12'd5 + 12'(round % 3)));
    end

    // plan swap at a superframe start, then disarm ahead of the next one
    wait_frame_start(8);
    for (int h = 0; h < HOPPERS; h++)
      reg_write_word(plan_addr(h, 0, 1, 1), 32'd3);
    arm_swap();
    wait_frame_start(8);
    for (int h = 0; h < HOPPERS; h++)
      reg_read_only(hopper_addr(h, PLAN_CTRL));
    reg_write_word(hopper_addr(4, PLAN_CTRL), 32'd1);
    reg_write_word(hopper_addr(4, PLAN_CTRL), 32'd0);
    wait_frame_start(8);
    reg_read_only(hopper_addr(4, PLAN_CTRL));
    reg_read_only(SLOT_STATUS);

    // slot length and superframe size change at the next slot start
    wait_slot_start(2);
    reg_write_word(SLOT_CYCLES, 32'd96);
    wait_slot_start(2);
    reg_write_word(SUPERFRAME_SLOTS, 32'd3);
    cycles(600);
    reg_read_only(SLOT_STATUS);
    wait_slot_start(2);
    reg_write_word(SUPERFRAME_SLOTS, 32'd4);
    reg_write_word(SLOT_CYCLES, 32'd128);
    drain(8000);
    read_counters();
    reg_read_word(DESC_COUNT, value);
    if (value == 0)
      bench_error("no descriptor went through");
  endtask

  // With the slot unit off nothing serves the queues, so once about 100
  // unicast descriptors are stored and the ports stay quiet, the queue core
  // has no work and the gating rule of the specification closes its coarse
  // clock gates. Each of three shortest core resets then has to reach the gated
  // units, and the slot capacity is checked in full afterwards.
  task automatic gated_reset_case();
    logic [31:0] value;
    int taken_before;
    cover_wanted[COVER_GATED_RESET] = 1'b1;
    wait_slot_start(2);
    reg_write_word(SLOT_CTRL, 32'd0);
    for (int round = 0; round < 3; round++) begin
      stream_kind = STREAM_FIXED;
      fixed_group = 0;
      offer_percent = 100;
      taken_before = taken;
      traffic_on = 1'b1;
      while (taken - taken_before < 100)
        @(negedge clk);
      traffic_on = 1'b0;
      cycles(200);
      reg_read_word(hopper_addr(0, DESC_FREE), value);
      if (value > 32'd156)
        bench_error($sformatf("hopper 0 reports %0d free slots with %0d descriptors stored", value,
                              taken - taken_before));
      cycles(20);
      if (port_quiet_cycles >= 20 && model.held_descriptors[0] >= 100)
        cover_hits[COVER_GATED_RESET]++;
      else
        $display("gated reset %0d: hopper 0 ports not quiet, %0d descriptors held", round,
                 model.held_descriptors[0]);
      @(negedge clk);
      rst_n = 1'b0;
      cycles(16);
      rst_n = 1'b1;
      wait_ready();
    end

    // every slot and node free again, then the slot unit
    cycles(40);
    for (int h = 0; h < HOPPERS; h++) begin
      reg_read_word(hopper_addr(h, DESC_FREE), value);
      if (value != 32'd256)
        bench_error($sformatf("hopper %0d reports %0d free slots after the resets", h, value));
      reg_read_word(hopper_addr(h, NODE_FREE), value);
      if (value != 32'(USABLE_NODES))
        bench_error($sformatf("hopper %0d reports %0d free nodes after the resets", h, value));
    end
    reg_write_word(SLOT_CYCLES, 32'd64);
    reg_write_word(SUPERFRAME_SLOTS, 32'd4);
    arm_swap();
    reg_write_word(SLOT_CTRL, 32'd1);
    pulse_sync();
  endtask

  task automatic run_exhaust();
    logic [31:0] value;
    int taken_before;
    int low;
    credit_delay = 4;
    credit_percent = 100;
    rel_percent = 100;
    bring_up(TABLE_EXHAUST, PLAN_ALL, 64, 4, 0, 1'b0);
    gated_reset_case();

    // descriptor slots, then pointer nodes, run out with credits withheld
    for (int phase = 0; phase < 2; phase++) begin
      for (int h = 0; h < HOPPERS; h++)
        credit_on[h] = 1'b0;
      stream_kind = STREAM_FIXED;
      fixed_group = phase;
      offer_percent = 100;
      taken_before = taken;
      traffic_on = 1'b1;
      low = 0;
      while (low < 300) begin
        @(negedge clk);
        low = (bm_ready === 1'b1) ? 0 : low + 1;
      end
      if (phase == 0 && taken - taken_before < 256)
        bench_error($sformatf("bm_ready stayed low after %0d descriptors, slots last for 256", taken - taken_before));
      if (phase == 1 && (taken - taken_before) * 4 < USABLE_NODES)
        bench_error($sformatf("bm_ready stayed low after %0d descriptors of 4 pointers, nodes last for %0d",
                              taken - taken_before, USABLE_NODES));

      // the descriptor at the head waits for all four of its nodes
      for (int h = 0; h < HOPPERS; h++) begin
        reg_read_word(hopper_addr(h, phase == 0 ? DESC_FREE : NODE_FREE), value);
        if (value >= (phase == 0 ? 1 : 4))
          bench_error($sformatf("hopper %0d reports %0d free with bm_ready low", h, value));
        reg_read_only(hopper_addr(h, phase == 0 ? NODE_FREE : DESC_FREE));
      end

      // credits come back slowly, ingress recovers
      grant_credits(400);
      for (int h = 0; h < HOPPERS; h++)
        credit_on[h] = 1'b1;
      credit_percent = 25;
      alternate_groups = '{2, 3, phase, 2};
      stream_kind = STREAM_ALTERNATE;
      taken_before = taken;
      cycles(2000);
      if (taken == taken_before)
        bench_error("bm_ready did not recover after credits came back");
      traffic_on = 1'b0;
      credit_percent = 100;
      drain(12000);
      for (int h = 0; h < HOPPERS; h++) begin
        reg_read_only(hopper_addr(h, DESC_FREE));
        reg_read_only(hopper_addr(h, NODE_FREE));
      end
    end
    read_counters();
  endtask

  // After bm_ready first falls, ingress comes in bursts, each started by the
  // enqueues that freed the ingress space. From one burst start to the next,
  // the block takes as many descriptors as it enqueued, at ceil(m/2) cycles each.
  task automatic enqueue_rate(input int group, input int members, input bit copies);
    int expected;
    int low;
    int bursts;
    int first_taken;
    int last_taken;
    longint first_start;
    longint last_start;
    expected = (members + 1) / 2;
    for (int h = 0; h < HOPPERS; h++)
      credit_on[h] = copies;
    stream_kind = STREAM_FIXED;
    fixed_group = group;
    offer_percent = 100;
    traffic_on = 1'b1;
    @(negedge clk);
    while (bm_ready === 1'b1)
      @(negedge clk);
    bursts = 0;
    low = 0;
    while (low < 12 * expected + 40 && bursts < 6) begin
      @(negedge clk);
      if (bm_ready === 1'b1 && low > 0) begin
        if (bursts == 0) begin
          first_start = tb_cycle;
          first_taken = taken;
        end
        last_start = tb_cycle;
        last_taken = taken;
        bursts++;
      end
      low = (bm_ready === 1'b1) ? 0 : low + 1;
    end
    traffic_on = 1'b0;
    for (int h = 0; h < HOPPERS; h += 3)
      reg_read_only(hopper_addr(h, NODE_FREE));
    if (bursts < 2)
      bench_error($sformatf("group of %0d members: %0d bursts after bm_ready fell, too few to measure", members, bursts));
    else begin
      $display("group of %0d members: %0d descriptors in %0d cycles between bursts, %0d expected each",
               members, last_taken - first_taken, last_start - first_start, expected);
      if (last_start - first_start > longint'(last_taken - first_taken) * expected + 2
          || last_start - first_start < longint'(last_taken - first_taken) * expected - 2)
        bench_error($sformatf("enqueue of %0d members: %0d descriptors in %0d cycles, expected %0d each",
                              members, last_taken - first_taken, last_start - first_start, expected));
    end
    cycles(60);
    drain(20000);
  endtask

  task automatic run_broadcast();
    credit_delay = 4;
    credit_percent = 100;
    rel_percent = 100;
    bring_up(TABLE_BROADCAST, PLAN_DISTINCT, 16, 4, 0, 1'b1);
    grant_credits(32);
    enqueue_rate(0, FOOTPRINTS, 1'b1);
    enqueue_rate(1, (FOOTPRINTS + 1) / 2, 1'b0);
    enqueue_rate(2, 16, 1'b0);
    enqueue_rate(3, 5, 1'b0);

    // broadcast traffic with copies running, and plan reads against 16-cycle slots
    stream_kind = STREAM_ALTERNATE;
    alternate_groups = '{0, 3, 1, 3};
    offer_percent = 6;
    traffic_on = 1'b1;
    for (int round = 0; round < 64; round++)
      reg_read_only(plan_addr(round % HOPPERS, round / 8 % 2, round / 16 % 4, round / 4 % 2));

    cycles(800);
    drain(20000);
    read_counters();
    plan_read_case();
  endtask

  task automatic run_backpressure();
    stream_kind = STREAM_UNIFORM;
    offer_percent = 20;
    credit_delay = 7;
    credit_percent = 100;
    rel_percent = 100;
    bring_up(TABLE_MIXED, PLAN_MIXED, 64, 4, 40, 1'b0);
    traffic_on = 1'b1;
    for (int round = 0; round < 14; round++) begin
      case (round % 4)
        0: begin
          rel_percent = 0;
          cycles(200 + below(3, 600));
          rel_percent = 100;
          cycles(50 + below(3, 200));
        end
        1: begin
          rel_percent = 30 + below(3, 40);
          cycles(300 + below(3, 300));
        end
        2: begin
          int h = below(3, HOPPERS);
          credit_on[h] = 1'b0;
          credit_on[(h + 3) % HOPPERS] = 1'b0;
          rel_percent = 0;
          cycles(150 + below(3, 300));
          credit_on[h] = 1'b1;
          credit_on[(h + 3) % HOPPERS] = 1'b1;
          cycles(100);
          rel_percent = 100;
        end
        default: begin
          rel_percent = 100;
          credit_percent = 40;
          cycles(200 + below(3, 200));
          credit_percent = 100;
        end
      endcase
    end
    drain(12000);
    read_counters();
    counter_wrap_case();
  endtask

  // 65,600 unicast descriptors, one token each, carry DESC_COUNT and
  // TOKEN_COUNT into their upper halves. They are spread over four hoppers,
  // and offers stay below the one token a cycle of the release port.
  task automatic counter_wrap_case();
    int taken_before;
    credit_delay = 4;
    credit_percent = 100;
    rel_percent = 100;
    for (int h = 0; h < HOPPERS; h++)
      credit_on[h] = 1'b1;
    bring_up(TABLE_SPREAD, PLAN_ALL, 256, 4, 32, 1'b0);
    stream_kind = STREAM_ALTERNATE;
    alternate_groups = '{0, 1, 2, 3};
    offer_percent = 90;
    taken_before = taken;
    traffic_on = 1'b1;
    while (taken - taken_before < 65600)
      @(negedge clk);
    traffic_on = 1'b0;
    drain(8000);
    reg_read_only(DESC_COUNT);
    reg_read_only(TOKEN_COUNT);
    reg_read_only(hopper_addr(0, COPY_COUNT));
  endtask

  // Descriptors alternate between the two slot banks when neither is short,
  // so the even ones (groups 0 and 1) fill one bank and the odd ones (group 2)
  // the other. The dwell on footprint 0 then copies one bank while the other
  // is full, and new descriptors can only go into the bank being copied. They
  // wait for its bitmap port while the copies go on. In the last round every
  // copy empties its bitmap.
  task automatic run_bank_stress();
    longint first;
    int copies;
    int taken_before;
    credit_delay = 4;
    credit_percent = 100;
    rel_percent = 100;
    bring_up(TABLE_BANKS, PLAN_ONE, 512, 2, 0, 1'b0);
    cover_wanted[COVER_CONTENTION] = 1'b1;
    cover_wanted[COVER_LOST_CYCLE] = 1'b1;
    for (int round = 0; round < 3; round++) begin
      credit_on[0] = 1'b0;
      stream_kind = STREAM_ALTERNATE;
      alternate_groups = (round < 2) ? '{0, 2, 1, 2} : '{0, 2, 0, 2};
      offer_percent = 100;
      traffic_on = 1'b1;
      while (model.held_descriptors[0] < 250)
        @(negedge clk);
      alternate_groups = '{3, 3, 3, 3};
      wait_frame_start(0);
      contention_cover = (round == 2) ? COVER_LOST_CYCLE : -1;
      credit_owed[0] += 300;
      credit_on[0] = 1'b1;
      copies = model.hopper_copies[0];
      taken_before = taken;
      while (model.hopper_copies[0] == copies)
        @(negedge clk);
      first = model.cycle;
      while (model.hopper_copies[0] < copies + 100 && model.cycle < first + 400)
        @(negedge clk);
      $display("bank stress round %0d: 100 copies in %0d cycles, %0d descriptors taken", round, model.cycle - first + 1,
               taken - taken_before);
      if (model.cycle - first > 200)
        bench_error($sformatf("100 copies took %0d cycles with one bank full", model.cycle - first));
      contention_cover = -1;
      traffic_on = 1'b0;
      drain(12000);
    end
    read_counters();
    contention_case();
    read_counters();
    partner_case();
    read_counters();
  endtask

  task automatic run_late_credit();
    stream_kind = STREAM_UNIFORM;
    offer_percent = 10;
    credit_delay = 6;
    credit_percent = 100;
    rel_percent = 100;
    bring_up(TABLE_MIXED, PLAN_MIXED, 64, 4, 20, 1'b0);
    for (int round = 0; round < 3; round++) begin
      traffic_on = 1'b1;
      cycles(800);
      drain(8000);

      // credits returned long after the queues emptied
      for (int h = 0; h < HOPPERS; h++)
        credit_on[h] = 1'b0;
      cycles(300 + below(3, 300));
      for (int h = 0; h < HOPPERS; h++) begin
        credit_owed[h] += 10 + round * 7 + h;
        credit_on[h] = 1'b1;
      end
      credit_percent = 35;
      cycles(300);
      for (int h = 0; h < HOPPERS; h++)
        credit_on[h] = 1'b0;
      cycles(200);
      for (int h = 0; h < HOPPERS; h++)
        reg_read_only(hopper_addr(h, CREDITS));

      // pulses beyond 63 held credits are lost
      if (round == 1) begin
        credit_owed[7] += 70;
        credit_outstanding[7] = -100;
        credit_on[7] = 1'b1;
        credit_percent = 100;
        cycles(100);
        credit_on[7] = 1'b0;
        credit_outstanding[7] = 63;
        reg_read_only(hopper_addr(7, CREDITS));
      end

      // the kept credits alone carry the next copies
      credit_percent = 100;
      traffic_on = 1'b1;
      cycles(600);
      for (int h = 0; h < HOPPERS; h++)
        credit_on[h] = 1'b1;
    end
    drain(8000);
    read_counters();
    pointer_cases();
    high_pointer_case();
    read_counters();
  endtask

  task automatic run_slot_restart();
    stream_kind = STREAM_UNIFORM;
    offer_percent = 12;
    credit_delay = 5;
    credit_percent = 100;
    rel_percent = 100;
    bring_up(TABLE_MIXED, PLAN_RESTART, 48, 8, 32, 1'b1);

    // limited dwells, with descriptors only early in each slot so that most picks see settled queues
    offer_early = 1'b1;
    offer_percent = 40;
    traffic_on = 1'b1;
    cycles(3000);
    offer_early = 1'b0;
    offer_percent = 12;
    for (int round = 0; round < 10; round++) begin
      // two hoppers armed just after a superframe start, then entry 0 of their shadow plan rewritten
      wait_frame_start(2);
      // The new mask excludes every footprint of the old one, so a stale entry 0 shows in the pick.
      if (round % 4 != 3)
        for (int i = 0; i < 2; i++) begin
          int h = (round + 5 * i) % HOPPERS;
          int shadow = 1 - model.plan_active[h];
          logic [31:0] mask = ALL_FOOTPRINTS & ~model.plan_word[h][shadow][0];
          reg_write_word(hopper_addr(h, PLAN_CTRL), 32'd1);
          reg_write_word(plan_addr(h, shadow, 0, 0), (mask == '0) ? ALL_FOOTPRINTS : mask);
        end

      // restart in the middle of a slot, or in the cycle a counted slot would start
      wait_slot_start(15 + below(3, 20));
      if (round % 3 == 2) begin
        while (model.cycle != model.next_start - 2)
          @(negedge clk);
        slot_sync = 1'b1;
        @(negedge clk);
        slot_sync = 1'b0;
      end
      else
        pulse_sync();
      cycles(100 + below(3, 200));
      reg_read_only(SLOT_STATUS);
      reg_read_only(hopper_addr(round % HOPPERS, PLAN_CTRL));
    end

    // slot unit stopped, slot_sync ignored, then started again by slot_sync
    wait_slot_start(2);
    reg_write_word(SLOT_CYCLES, 32'd400);
    wait_slot_start(2);
    wait_slot_start(2);
    reg_write_word(SLOT_CTRL, 32'd0);
    cycles(300);
    pulse_sync();
    cycles(200);
    reg_write_word(SLOT_CYCLES, 32'd48);
    reg_write_word(SLOT_CTRL, 32'd1);
    cycles(100);
    pulse_sync();
    cycles(600);
    drain(8000);
    read_counters();
    dwell_gap_case();
    estimate_case();
    halving_case();
    read_counters();
  endtask

  task automatic run_footprint_mask();
    credit_delay = 4;
    credit_percent = 100;
    rel_percent = 100;
    bring_up(TABLE_ALL_ONES, PLAN_ALL, 48, 4, 32, 1'b0);
    for (int h = 0; h < HOPPERS; h++) begin
      reg_read_only(hopper_addr(h, 12'd0));
      reg_read_only(hopper_addr(h, 12'd2));
      reg_write_word(plan_addr(h, 0, 7, 0), 32'hffff_ffff);
      reg_write_word(plan_addr(h, 0, 7, 1), 32'hffff_ffff);
      reg_read_only(plan_addr(h, 0, 7, 0));
      reg_read_only(plan_addr(h, 0, 7, 1));
    end
    stream_kind = STREAM_ALTERNATE;
    alternate_groups = '{0, 1, 2, 3};
    offer_percent = 4;
    traffic_on = 1'b1;
    cycles(2500);
    drain(20000);
    read_counters();
  endtask

  // ------------------------------------------------------------------
  // protocol-model cases

  // Footprint 3 of hopper 0 holds one pointer in a long dwell with no credit.
  // Each trial sends a descriptor for it and kicks one credit so that the pop
  // of the old pointer falls a few cycles around the new pointer's push. A
  // single push goes to the bank with more free nodes, and the popped node is
  // freed only after the push has chosen, so where push and pop meet the two
  // trials of an offset push into different banks.
  task automatic pointer_cases();
    longint accepted;
    logic [63:0] desc;
    int delay;
    cover_wanted[COVER_PUSH_POP] = 1'b1;
    cover_wanted[COVER_TOKEN] = 1'b1;
    for (int h = 0; h < HOPPERS; h++)
      credit_on[h] = 1'b0;
    rel_percent = 100;
    bring_up(TABLE_PROTOCOL, PLAN_POINTER, 2048, 1, 0, 1'b0);
    offer_group(0, accepted, desc);
    wait_slot_start(8);
    kick_delay(0, delay);
    $display("credit kick to copy: %0d cycles", delay);
    offer_group(0, accepted, desc);
    cycles(40);

    // push in a + 8 meets the pop in a + 8 + offset, twice for the two banks
    for (int offset = -3; offset <= 3; offset++)
      repeat (2) begin
        offer_then_kick(0, 11 - delay + offset, accepted, desc);
        cycles(40);
      end

    // a credit held and an empty list, so a new pointer is copied at once
    for (int round = 0; round < 3; round++) begin
      credit_kick[0] += 2;
      cycles(40);
      offer_group(0, accepted, desc);
      cycles(40);
    end
    credit_kick[0] += 1;
    cycles(40);
    grant_credits(32);
    drain(8000);
    expect_free(NODE_FREE, USABLE_NODES);
    expect_free(DESC_FREE, 256);
  endtask

  // The same sweep on footprints 16 to 23, one in each hopper, with every
  // hopper kicked together.
  task automatic high_pointer_case();
    longint accepted;
    logic [63:0] desc;
    int delay;
    for (int h = 0; h < HOPPERS; h++)
      credit_on[h] = 1'b0;
    bring_up(TABLE_HIGH, PLAN_HIGH, 2048, 1, 0, 1'b0);
    offer_group(0, accepted, desc);
    wait_slot_start(8);
    for (int h = 1; h < HOPPERS; h++)
      credit_kick[h]++;
    kick_delay(0, delay);
    offer_group(0, accepted, desc);
    cycles(40);

    for (int offset = -3; offset <= 3; offset++)
      repeat (2) begin
        offer_then_kick(0, 11 - delay + offset, accepted, desc, 1'b1);
        cycles(40);
      end
    grant_credits(32);
    drain(8000);
    expect_free(NODE_FREE, USABLE_NODES);
    expect_free(DESC_FREE, 256);
  endtask

  // Footprint 5 holds GAP_LIMIT pointers, the last of them also on footprint 9,
  // and the slots of 16 cycles end with that copy, so the next dwell copies the
  // same descriptor after the shortest gap.
  task automatic dwell_gap_case();
    longint accepted;
    logic [63:0] desc;
    int copies;
    cover_wanted[COVER_DWELL_GAP] = 1'b1;
    for (int h = 0; h < HOPPERS; h++)
      credit_on[h] = 1'b0;
    bring_up(TABLE_PROTOCOL, PLAN_GAP, 16, 4, 0, 1'b0);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < GAP_LIMIT - 1; i++)
        offer_group(1, accepted, desc);
      offer_group(2, accepted, desc);
      for (int i = 0; i < 3; i++)
        offer_group(1, accepted, desc);
      copies = model.hopper_copies[0];

      // slots 2 and 3 allow only the empty footprint 3, so the credits wait for slot 0
      wait_slot_index(2, 0);
      credit_kick[0] += GAP_LIMIT + 4;
      while (model.hopper_copies[0] < copies + GAP_LIMIT + 4 && model.cycle < model.last_slot_start + 200)
        @(negedge clk);
      cycles(20);
    end
    grant_credits(32);
    drain(4000);
  endtask

  // Bank 1 full, bank 0 with 40 free slots, and the dwell on footprint 0
  // copying bank-0 descriptors that stay pending on footprint 1, so every copy
  // writes its bitmap back to bank 0. Descriptor i of the empty hopper goes to
  // bank i % 2: the odd ones hold footprint 2, the first 40 even ones
  // footprint 4 and the other 88 footprints 0 and 1. Entry 1 serves footprint
  // 4 alone, which frees 40 slots of bank 0, and entry 3 allows nothing, so
  // credits build up before entry 0. A member descriptor is then offered every
  // second cycle while footprint 0 is copied.
  int contention_copies;
  int contention_opportunities;

  task automatic contention_case();
    longint accepted;
    logic [63:0] desc;
    int copies;
    int taken_before;
    longint first;
    longint window_copies;
    longint window_opportunities;
    for (int h = 0; h < HOPPERS; h++)
      credit_on[h] = 1'b0;
    bring_up(TABLE_BANKS, PLAN_CONTENTION, 512, 4, 0, 1'b0);
    for (int i = 0; i < 256; i++)
      offer_group((i % 2 == 1) ? 2 : ((i < 80) ? 3 : 1), accepted, desc);
    cycles(40);
    expect_free(DESC_FREE, 0);

    wait_slot_index(1, 8);
    copies = model.hopper_copies[0];
    credit_kick[0] += 40;
    while (model.hopper_copies[0] < copies + 40 && model.cycle < model.last_slot_start + 400)
      @(negedge clk);
    cycles(30);
    expect_free(DESC_FREE, 40);

    wait_slot_index(3, 8);
    credit_kick[0] += 60;
    wait_slot_index(0, 0);
    credit_on[0] = 1'b1;
    copies = model.hopper_copies[0];
    taken_before = taken;
    window_copies = model.window_copies;
    window_opportunities = model.window_opportunities;
    ready_low_copying = 0;
    first = model.last_slot_start;
    model.window_first_miss = -1;
    contention_cover = COVER_CONTENTION;
    model.measuring = 1'b1;
    fork
      for (int i = 0; i < 40; i++) begin
        offer_group(3, accepted, desc);
        cycles(1);
      end
      begin
        while (model.hopper_copies[0] < copies + 88 && model.cycle < first + 600)
          @(negedge clk);
        model.measuring = 1'b0;
        contention_cover = -1;
        contention_copies = int'(model.window_copies - window_copies);
        contention_opportunities = int'(model.window_opportunities - window_opportunities);
        $display("contention: slot start %0d, %0d copies of footprint 0 by S + %0d, %0d descriptors taken, bm_ready low in %0d cycles with a copy",
                 first, model.hopper_copies[0] - copies, model.cycle - first, taken - taken_before, ready_low_copying);
        if (model.window_first_miss >= 0)
          $display("contention: first cycle with a pointer and a credit but no copy %0d (S + %0d)",
                   model.window_first_miss, model.window_first_miss - first);
      end
    join
    if (model.hopper_copies[0] < copies + 88)
      bench_error($sformatf("only %0d of 88 copies of footprint 0 in the contention dwell", model.hopper_copies[0] - copies));
    drain(12000);
    expect_free(DESC_FREE, 256);
    expect_free(NODE_FREE, USABLE_NODES);
  endtask

  // After reset descriptor i of an idle hopper goes to slot i / 2 of bank i % 2,
  // so descriptors 40 and 42 share bitmap word 10 of bank 0. With every slot
  // taken, the copy of descriptor 40 frees slot 20, and a new descriptor is sent
  // so that allocate writes it into slot 20 in the cycle in which the copy of
  // descriptor 42 reads that word.
  task automatic partner_case();
    longint accepted;
    logic [63:0] desc;
    int delay;
    cover_wanted[COVER_PARTNER] = 1'b1;
    for (int h = 0; h < HOPPERS; h++)
      credit_on[h] = 1'b0;
    bring_up(TABLE_PROTOCOL, PLAN_PARTNER, 64, 2, 0, 1'b0);
    for (int i = 0; i < 256; i++) begin
      offer_group((i == 40) ? 3 : ((i == 42) ? 4 : 5), accepted, desc);
      if (i == 42)
        partner_desc = desc;
    end
    cycles(40);
    expect_free(DESC_FREE, 0);

    // two slot starts after the fill, so no estimate tips the pick away from footprint 1
    wait_slot_index(1, 0);
    wait_slot_index(0, 8);
    kick_delay(0, delay);
    cycles(30);
    expect_free(DESC_FREE, 1);

    // footprint 2 next, then allocate in a + 7 meets the pop of descriptor 42, whose copy leaves in a + 9
    wait_slot_index(0, 8);
    offer_then_kick(6, 9 - delay, partner_offer, desc);
    cycles(40);
    grant_credits(32);
    drain(12000);
    expect_free(DESC_FREE, 256);
    expect_free(NODE_FREE, USABLE_NODES);
  endtask

  // Footprint 20 is deeper, but its pushes have decayed over three halvings,
  // while footprint 22 was filled in the slot before, so only the estimate
  // makes footprint 22 the pick in every hopper. Group g holds footprint g.
  task automatic estimate_case();
    longint accepted;
    logic [63:0] desc;
    for (int h = 0; h < HOPPERS; h++)
      credit_on[h] = 1'b0;
    bring_up(TABLE_SINGLES, PLAN_ALL, 256, 4, 0, 1'b0);
    wait_slot_start(4);
    for (int i = 0; i < 6; i++)
      offer_group(FP_DEEP, accepted, desc);
    repeat (3)
      wait_slot_start(0);
    cycles(4);
    for (int i = 0; i < 4; i++)
      offer_group(FP_RISING, accepted, desc);
    wait_slot_start(8);
    for (int h = 0; h < HOPPERS; h++)
      if (bf_idle[h] !== 1'b0 || bf_footprint[5*h +: 5] !== 5'(FP_RISING))
        bench_error($sformatf("hopper %0d picked footprint %0d, expected %0d by its estimate", h,
                              bf_footprint[5*h +: 5], FP_RISING));

    // Every other footprint in turn takes four pointers in one slot and must
    // win the next pick by its estimate of 4 over weights of at most 6.
    for (int f = 0; f < FOOTPRINTS; f++) begin
      if (f == FP_DEEP || f == FP_RISING)
        continue;
      for (int i = 0; i < 4; i++)
        offer_group(f, accepted, desc);
      wait_slot_start(8);
      for (int h = 0; h < HOPPERS; h++)
        if (bf_idle[h] !== 1'b0 || bf_footprint[5*h +: 5] !== 5'(f))
          bench_error($sformatf("hopper %0d picked footprint %0d, expected %0d by its estimate", h,
                                bf_footprint[5*h +: 5], f));
    end
    grant_credits(32);
    drain(8000);

    // Back on plan 0, a write to entry 0 of plan 1 must leave the held copy of
    // plan 0's entry 0 alone. Entry 0 of plan 0 now excludes footprint 0, the
    // new entry 0 of plan 1 allows only footprint 0, and footprint 0 is the
    // deepest. The hoppers still hold credits, so the pointers are sent after
    // the pick of slot 3, whose dwell is idle.
    for (int h = 0; h < HOPPERS; h++)
      reg_write_word(plan_addr(h, 0, 0, 0), ALL_FOOTPRINTS & ~32'h1);
    wait_frame_start(2);
    arm_swap();
    wait_frame_start(4);
    for (int h = 0; h < HOPPERS; h++)
      reg_write_word(plan_addr(h, 1, 0, 0), 32'h0000_0001);
    wait_slot_index(3, 8);
    for (int i = 0; i < 3; i++)
      offer_group(0, accepted, desc);
    offer_group(FP_DEEP, accepted, desc);
    wait_frame_start(8);
    for (int h = 0; h < HOPPERS; h++)
      if (bf_idle[h] !== 1'b0 || bf_footprint[5*h +: 5] !== 5'(FP_DEEP))
        bench_error($sformatf("hopper %0d picked footprint %0d in slot 0 of plan 0, expected %0d", h,
                              bf_footprint[5*h +: 5], FP_DEEP));
    grant_credits(32);
    drain(8000);
  endtask

  // Footprint B holds 80 pointers whose estimate has decayed over seven
  // halvings, and footprint A then takes 64 pushes in one slot. After the next
  // halving A's estimate is 32, so A must win the pick after that by 96 to 80.
  // The slots are long enough for the bound on every push of A to fall before
  // the halving, so the model checks that pick exactly. A core reset between
  // rounds drops the pointers and the credits.
  task automatic halving_case();
    longint accepted;
    logic [63:0] desc;
    for (int h = 0; h < HOPPERS; h++)
      credit_on[h] = 1'b0;
    bring_up(TABLE_HALVING, PLAN_ALL, HALVING_SLOT, 4, 0, 1'b0);
    for (int round = 0; round < HALVING_ROUNDS; round++) begin
      if (round > 0) begin
        @(negedge clk);
        rst_n = 1'b0;
        cycles(20);
        rst_n = 1'b1;
        wait_ready();
        reg_write_word(SLOT_CYCLES, 32'(HALVING_SLOT));
        reg_write_word(SUPERFRAME_SLOTS, 32'd4);
        arm_swap();
        reg_write_word(SLOT_CTRL, 32'd1);
        pulse_sync();
      end

      for (int i = 0; i < 80; i++)
        offer_group(2 * round + 1, accepted, desc);
      repeat (7)
        wait_slot_start(0);
      wait_slot_start(4);
      for (int i = 0; i < 64; i++)
        offer_group(2 * round, accepted, desc);
      wait_slot_start(0);
      wait_slot_start(8);
      for (int h = 0; h < HOPPERS; h++)
        if (bf_idle[h] !== 1'b0 || bf_footprint[5*h +: 5] !== 5'(halving_footprint(round, h)))
          bench_error($sformatf("hopper %0d picked footprint %0d, expected %0d with its estimate halved to 32", h,
                                bf_footprint[5*h +: 5], halving_footprint(round, h)));
    end
    grant_credits(32);
    drain(8000);
  endtask

  // Register accesses keep the phase of reg_clk, eight core cycles, so reads
  // in 16-cycle slots never meet the dwell unit's own plan read. Slots of 17
  // cycles walk them over it, and every entry of the plan reads differently.
  task automatic plan_read_case();
    bring_up(TABLE_PROTOCOL, PLAN_DISTINCT, 17, 4, 0, 1'b1);
    for (int round = 0; round < 20 * HOPPERS; round++) begin
      int h = round / 20;
      reg_read_only(plan_addr(h, model.plan_active[h], round % 4, round / 4 % 2));
    end
  endtask

  // ------------------------------------------------------------------
  // watchdog

  initial begin
    longint count;
    count = 0;
    wait (watchdog_limit > 0);
    forever begin
      @(posedge clk);
      count++;
      if (count > watchdog_limit) begin
        $display("BENCH FAIL watchdog: run %s stopped after %0d cycles", test, count);
        $error("watchdog");
        $finish;
      end
      if (model.errors > 40) begin
        $display("BENCH FAIL %0d mismatches", model.errors);
        $error("too many mismatches");
        $finish;
      end
    end
  end

  // ------------------------------------------------------------------
  // main

  initial begin
    tb_cycle = 0;
    bench_errors = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bm_valid = 1'b0;
    bm_desc = '0;
    copy_credit = '0;
    slot_sync = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    traffic_on = 1'b0;
    offer_early = 1'b0;
    stream_kind = STREAM_UNIFORM;
    offer_percent = 100;
    fixed_group = 0;
    alternate_groups = '{0, 0, 0, 0};
    generated = 0;
    taken = 0;
    next_handle = 16'hffff;
    credit_percent = 100;
    credit_delay = 8;
    rel_percent = 100;
    watchdog_limit = 0;
    contention_cover = -1;
    for (int i = 0; i < WORKLOAD_GROUPS; i++)
      workload_order[i] = i;
    for (int h = 0; h < HOPPERS; h++)
      credit_on[h] = 1'b1;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int i = 0; i < 4; i++)
      random_state[i] = 32'h1234_5678 ^ (seed * 32'h9e37_79b9) ^ (i * 32'h85eb_ca6b) | 32'h1;
    $display("run %s seed %0d period %0.3f ns", test, seed, period_ns);

    case (test)
      "workload": begin watchdog_limit = 60000; run_workload(); end
      "idle": begin watchdog_limit = 40000; run_idle(); end
      "core_reset": begin watchdog_limit = 60000; run_core_reset(); end
      "reg_reset": begin watchdog_limit = 80000; run_reg_reset(); end
      "registers": begin watchdog_limit = 120000; run_registers(); end
      "exhaust": begin watchdog_limit = 80000; run_exhaust(); end
      "broadcast": begin watchdog_limit = 160000; run_broadcast(); end
      "backpressure": begin watchdog_limit = 160000; run_backpressure(); end
      "bank_stress": begin watchdog_limit = 60000; run_bank_stress(); end
      "late_credit": begin watchdog_limit = 60000; run_late_credit(); end
      "slot_restart": begin watchdog_limit = 120000; run_slot_restart(); end
      "footprint_mask": begin watchdog_limit = 60000; run_footprint_mask(); end
      default: bench_error($sformatf("unknown run %s", test));
    endcase

    // Every run ends drained, so each hopper must show all its slots and nodes
    // free, whatever the model's bounds allow.
    expect_all_free();

    cycles(16);
    model.final_check();
    report_covers();
    $display("checks: %0d descriptors, %0d copies, %0d tokens, picks %0d exact (%0d tied), %0d bounded, %0d unchecked, %0d first-copy, %0d limit",
             model.accepted_total, model.copies_total, model.tokens_total, model.exact_picks, model.tied_picks,
             model.bounded_picks, model.unchecked_picks, model.first_copy_checks, model.limit_checks);
    if (test == "workload") begin
      real ingress;
      real copy;
      ingress = (model.window_cycles == 0) ? 0.0 : 100.0 * real'(model.window_accepts) / real'(model.window_cycles);
      copy = (model.window_opportunities == 0) ? 0.0 : 100.0 * real'(model.window_copies) / real'(model.window_opportunities);
      $display("workload window: %0d cycles, %0d descriptors, %0d copies of %0d opportunities, %0d dwells timed",
               model.window_cycles, model.window_accepts, model.window_copies, model.window_opportunities,
               model.first_copy_dwells);
      $display("FIGURE ingress_pct %0.2f", ingress);
      $display("FIGURE copy_pct %0.2f", copy);
      $display("FIGURE first_copy_cycles %0d", model.first_copy_worst);
      if (model.first_copy_dwells == 0)
        bench_error("no dwell qualified for the first-copy figure");
    end
    if (test == "bank_stress") begin
      real copy;
      copy = (contention_opportunities == 0) ? 0.0 : 100.0 * real'(contention_copies) / real'(contention_opportunities);
      $display("contention window: %0d copies of %0d opportunities", contention_copies, contention_opportunities);
      $display("FIGURE contention_copy_pct %0.2f", copy);
      if (copy < 99.0)
        bench_error($sformatf("copy rate %0.2f%% with allocate waiting for the copied bank, goal 99%%", copy));
    end
    if (model.errors == 0 && model.bench_faults == 0 && bench_errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d mismatches, %0d bench faults, %0d bench errors", model.errors, model.bench_faults,
               bench_errors);
      $error("run %s failed", test);
    end
    $finish;
  end

endmodule
