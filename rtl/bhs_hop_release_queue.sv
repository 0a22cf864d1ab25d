// Release tokens waiting for the top's skid buffer
module bhs_hop_release_queue
  import bhs_pkg::*;
#(
  parameter int DEPTH_W = 2
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                push_valid,
  input  logic [HANDLE_W-1:0] push_handle,

  output logic                tok_valid,
  output logic [HANDLE_W-1:0] tok_handle,
  input  logic                tok_ready,

  output logic [DEPTH_W:0]    count,
  output logic [31:0]         release_count,
  output logic                busy
);

  localparam int DEPTH = 1 << DEPTH_W;

  logic [HANDLE_W-1:0] entries [DEPTH];
  logic [DEPTH_W-1:0] write_pointer;
  logic [DEPTH_W-1:0] read_pointer;
  logic pop;

  assign tok_valid = count != '0;
  assign tok_handle = entries[read_pointer];
  assign pop = tok_valid && tok_ready;
  assign busy = push_valid || tok_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      release_count <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push_valid != pop) begin
        count <= push_valid ? count + 1'b1 : count - 1'b1;
      end
      if (pop) begin
        release_count <= release_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      entries[write_pointer] <= push_handle;
    end
  end

  // Checks wait for the first reset, because simulation may start from any state.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // the copy engine reserves room before it issues
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(push_valid && count == (DEPTH_W+1)'(DEPTH)));
    end
  end

endmodule
