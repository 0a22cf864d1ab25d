`timescale 1ns/1ps
// Shift engine for the scan shift check: drives every chain and prints what came out
module scan_shift #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Each chain gets W zeros, a walking one followed by W - 1 zeros, then
  // 2W pseudo-random bits, where W is the longest traced chain plus 16.
  int window;
  int cycles;
  bit sent [];
  int known_after [CHAINS];
  int walk_length [CHAINS];
  logic rest [CHAINS];
  int compared [CHAINS];
  int errors [CHAINS];
  int unsigned state [CHAINS];

  function automatic bit stream(input int chain, input int t);
    if (t < window)
      return 1'b0;
    if (t < 2 * window)
      return t == window;
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][7];
  endfunction

  initial begin
    int longest;
    if (!$value$plusargs("longest=%d", longest)) begin
      $display("SHIFT ERROR no +longest given");
      $finish;
    end
    window = longest + 16;
    cycles = 4 * window;
    sent = new[CHAINS * cycles];
    for (int k = 0; k < CHAINS; k++) begin
      known_after[k] = -2;
      walk_length[k] = -1;
      compared[k] = 0;
      errors[k] = 0;
      state[k] = 32'h2545_f491 ^ (k * 32'h9e37_79b9) | 32'h1;
    end
    for (int k = 0; k < CHAINS; k++)
      for (int t = 0; t < cycles; t++)
        sent[k * cycles + t] = stream(k, t);

    // before the first edge every flop is unknown
    scan_in = '0;
    #1;
    for (int k = 0; k < CHAINS; k++)
      if (!$isunknown(scan_out[k]))
        known_after[k] = -1;

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = sent[k * cycles + t];
      @(posedge clk);
      #1;
      for (int k = 0; k < CHAINS; k++) begin
        if (known_after[k] == -2 && !$isunknown(scan_out[k]))
          known_after[k] = t;
        if (t == window - 1)
          rest[k] = scan_out[k];
        if (t >= window && walk_length[k] < 0 && scan_out[k] !== rest[k])
          walk_length[k] = t - window + 1;
        if (walk_length[k] > 0 && t - walk_length[k] + 1 >= 0) begin
          compared[k]++;
          if (scan_out[k] !== (sent[k * cycles + t - walk_length[k] + 1] ^ rest[k]))
            errors[k]++;
        end
      end
    end

    for (int k = 0; k < CHAINS; k++)
      $display("SHIFT chain %0d known_after %0d walk %0d inverted %0d compared %0d errors %0d",
               k, known_after[k] + 1, walk_length[k], rest[k], compared[k], errors[k]);
    $display("SHIFT done %0d cycles", cycles);
    $finish;
  end

endmodule
