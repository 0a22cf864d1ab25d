`timescale 1ns/1ps
// Four-state check of the RTL top: control outputs must be known once reset has been applied
module xprop_tb;
  import bhs_pkg::*;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [10:0]  scan_in = '0;
  logic [10:0]  scan_out;
  logic         bm_valid = 1'b0;
  logic [63:0]  bm_desc = '0;
  logic         bm_ready;
  logic         bm_count_valid;
  logic [3:0]   bm_count;
  logic         rel_valid;
  logic [15:0]  rel_handle;
  logic         rel_ready = 1'b0;
  logic [7:0]   copy_valid;
  logic [39:0]  copy_footprint;
  logic [511:0] copy_desc;
  logic [7:0]   copy_credit = '0;
  logic [7:0]   bf_valid;
  logic [39:0]  bf_footprint;
  logic [7:0]   bf_idle;
  logic         slot_sync = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  bhs_top dut (.*);

  // clocks as in the testbench: reg_clk edges never meet those of clk
  always #0.625 clk = ~clk;

  initial begin
    #3.3;
    forever begin
      reg_clk = 1'b1;
      #5.0;
      reg_clk = 1'b0;
      #5.0;
    end
  end

  // Unknown samples are counted per output once reset has been applied for the
  // time the interface states: 16 clk cycles for the core outputs, 4 reg_clk
  // cycles for reg_ack.
  localparam int OUTPUTS = 8;
  localparam string NAMES [OUTPUTS] = '{"bm_ready", "bm_count_valid", "rel_valid", "copy_valid",
                                         "bf_valid", "bf_idle", "reg_ack", "scan_out"};
  bit core_sampled = 1'b0;
  bit reg_sampled = 1'b0;
  int cycle = 0;
  int sampled = 0;
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];

  initial begin
    repeat (16) @(posedge clk);
    core_sampled = 1'b1;
  end

  initial begin
    repeat (4) @(posedge reg_clk);
    reg_sampled = 1'b1;
  end

  always @(negedge clk) begin
    logic known [OUTPUTS];
    cycle++;
    known[0] = !$isunknown(bm_ready);
    known[1] = !$isunknown(bm_count_valid);
    known[2] = !$isunknown(rel_valid);
    known[3] = !$isunknown(copy_valid);
    known[4] = !$isunknown(bf_valid);
    known[5] = !$isunknown(bf_idle);
    known[6] = !$isunknown(reg_ack);
    known[7] = !$isunknown(scan_out);
    if (core_sampled)
      sampled++;
    for (int i = 0; i < OUTPUTS; i++) begin
      if ((i == 6 ? reg_sampled : core_sampled) && !known[i]) begin
        if (unknown[i] == 0)
          first_unknown[i] = cycle;
        unknown[i]++;
      end
    end
  end

  // deterministic random numbers
  int unsigned random_state = 32'h1bad_5eed;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // register port, driven on the falling edge of reg_clk
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data);
    int waited = 0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    reg_req = 1'b0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 400);
    if (waited >= 400)
      $display("xprop  note: no complete handshake for address %h", addr);
  endtask

  function automatic logic [15:0] hopper_addr(input int h, input logic [11:0] offset);
    return {4'(h), offset};
  endfunction

  // traffic: descriptors of the four written groups, a credit back for every copy, random rel_ready
  bit traffic = 1'b0;
  int credit_burst = 0;
  int offered = 0;
  int accepted = 0;
  int copies = 0;

  always @(posedge clk) begin
    if (bm_valid && bm_ready === 1'b1)
      accepted++;
    for (int h = 0; h < HOPPERS; h++)
      if (copy_valid[h] === 1'b1)
        copies++;
  end

  always @(negedge clk) begin
    int unsigned r;
    r = next_random();
    rel_ready <= traffic && r[0];
    if (credit_burst > 0) begin
      copy_credit <= '1;
      credit_burst--;
    end else
      copy_credit <= traffic ? copy_valid : '0;
    if (!bm_valid || bm_ready === 1'b1) begin
      bm_valid <= traffic && r[3:1] != 0;
      bm_desc <= {16'(offered), 10'(r[5:4]), 38'(r)};
      if (traffic && r[3:1] != 0)
        offered++;
    end
  end

  initial begin
    // the testbench's reset sequence
    repeat (40) @(negedge clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (64) @(negedge clk);

    // groups 0 to 3 in every hopper, plan 1 over four slots, then the swap
    for (int h = 0; h < HOPPERS; h++) begin
      for (int g = 0; g < 4; g++)
        reg_access(1'b1, hopper_addr(h, 12'(g)), 32'h0001_0001 << ((h + 3 * g) % 16));
      for (int e = 0; e < 4; e++) begin
        reg_access(1'b1, hopper_addr(h, 12'h500 + 12'(2 * e)), 32'hffff_ffff);
        reg_access(1'b1, hopper_addr(h, 12'h501 + 12'(2 * e)), 32'd0);
      end
      reg_access(1'b1, hopper_addr(h, 12'h600), 32'd1);
    end
    reg_access(1'b1, 16'h8002, 32'd32);
    reg_access(1'b1, 16'h8003, 32'd4);
    reg_access(1'b1, 16'h8001, 32'd1);
    @(negedge clk);
    slot_sync = 1'b1;
    @(negedge clk);
    slot_sync = 1'b0;

    traffic = 1'b1;
    credit_burst = 16;
    repeat (3000) @(negedge clk);

    // core reset alone in mid-traffic, then the register port's reset alone
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (64) @(negedge clk);
    credit_burst = 16;
    repeat (500) @(negedge clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_access(1'b0, 16'h8000, 32'd0);
    repeat (1000) @(negedge clk);
    traffic = 1'b0;
    repeat (200) @(negedge clk);

    begin
      int total;
      total = 0;
      for (int i = 0; i < OUTPUTS; i++) begin
        total += unknown[i];
        if (unknown[i] != 0)
          $display("xprop  %s unknown in %0d sampled cycles, first in cycle %0d", NAMES[i], unknown[i],
                   first_unknown[i]);
      end
      $display("xprop  traffic: %0d descriptors offered, %0d accepted, %0d copies", offered, accepted, copies);
      if (accepted == 0 || copies == 0)
        $display("xprop: no descriptor or copy passed, %0d cycles sampled FAIL", sampled);
      else if (total != 0)
        $display("xprop: %0d unknown samples of the control outputs in %0d cycles FAIL", total, sampled);
      else
        $display("xprop: no control output unknown in %0d cycles after reset PASS", sampled);
      if (accepted == 0 || copies == 0 || total != 0)
        $error("control outputs unknown or no traffic");
    end
    $finish;
  end

endmodule
