`timescale 1ns/1ps
// Scan shift of the stitched top netlist at 100 MHz on both clocks, functional inputs held low
module scan_shift_top;

  logic        clk = 1'b1;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  always #5 clk = ~clk;

  // Every chain holds one clock domain, so clk and reg_clk can share one waveform here.
  bhs_top dut (
    .clk        (clk),
    .reg_clk    (clk),
    .rst_n      (1'b0),
    .reg_rst_n  (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bm_valid   (1'b0),
    .bm_desc    (64'd0),
    .rel_ready  (1'b0),
    .copy_credit(8'd0),
    .slot_sync  (1'b0),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0)
  );

  scan_shift #(.CHAINS(11)) shift (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
