// Copy credits held by the hopper, clocked outside any gate
module bhs_hop_credit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       copy_credit,
  input  logic       take,
  output logic [5:0] credits,
  output logic       credit_available
);

  logic credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= '0;
    end else begin
      credit_in <= copy_credit;
      // a pulse that would pass 63 is lost
      if (take && !credit_in) begin
        credits <= credits - 1'b1;
      end else if (credit_in && !take && credits != '1) begin
        credits <= credits + 1'b1;
      end
    end
  end

  assign credit_available = credits != '0;

  // Checks wait for the first reset, because simulation may start from any state.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(take && credits == '0));
    end
  end

endmodule
