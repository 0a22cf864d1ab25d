// Metal-programmable revision byte of the ID register
//
// Each bit has a pair of tie cells, one high and one low, and reads the one
// that REVISION selects. Both carry keep, so the unused cell stays in the
// netlist and layout with its output open, and a metal-only change can move
// any bit to its other value by cutting the read net from one cell and
// joining it to the other.
module bhs_top_revision
  import bhs_pkg::*;
(
  output logic [7:0] revision
);

  logic [7:0] high;
  logic [7:0] low;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_bit
    (* keep *)
    TIEHIx1_ASAP7_75t_R u_high (
      .H(high[bit_index])
    );

    (* keep *)
    TIELOx1_ASAP7_75t_R u_low (
      .L(low[bit_index])
    );

    assign revision[bit_index] = REVISION[bit_index] ? high[bit_index] : low[bit_index];
  end

endmodule
