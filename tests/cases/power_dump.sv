`timescale 1ns/1ps
// Runs the testbench and dumps the design under test over one window, for power
module power_dump;

  bhs_tb bench ();

  // The workload window starts with the bench's measurement window, the idle
  // one 512 cycles after the first slot start.
  string file;
  string test;
  int window;

  initial begin
    if (!$value$plusargs("vcd=%s", file) || !$value$plusargs("test=%s", test)) begin
      $display("POWER ERROR +vcd and +test are needed");
      $finish;
    end
    if (!$value$plusargs("window=%d", window))
      window = 1024;
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    $dumpoff;

    wait (bench.rst_n === 1'b1);
    if (test == "workload")
      wait (bench.model.measuring);
    else begin
      wait (bench.model.last_slot_start >= 0);
      repeat (512) @(posedge bench.clk);
    end
    @(negedge bench.clk);
    $display("POWER window from %0t for %0d cycles", $time, window);
    $dumpon;
    repeat (window) @(negedge bench.clk);
    $dumpoff;
    $dumpflush;
    $display("POWER window done at %0t, bench errors so far %0d, model mismatches %0d", $time,
             bench.bench_errors, bench.model.errors);
    $finish;
  end

endmodule
