`timescale 1ns/1ps
// Scan shift of the stitched hopper netlist at 100 MHz, functional inputs held low
module scan_shift_hopper;

  logic       clk = 1'b1;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  always #5 clk = ~clk;

  bhs_hopper dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bc_valid   (1'b0),
    .bc_desc    (64'd0),
    .bc_borrow  (1'b0),
    .ss_valid   (1'b0),
    .ss_index   (7'd0),
    .ss_next    (7'd0),
    .rb_valid   (1'b0),
    .rb_write   (1'b0),
    .rb_addr    (12'd0),
    .rb_wdata   (32'd0),
    .tok_ready  (1'b0),
    .copy_credit(1'b0)
  );

  scan_shift #(.CHAINS(4)) shift (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
