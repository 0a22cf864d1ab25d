// Each hopper hands its release tokens to a two-entry skid buffer here. The
// skid's tok_ready is registered and stays high while at most one entry is
// held, so a hopper can still pass one token a cycle. A round-robin arbiter
// moves the skid heads into the rel_ output register whenever it is empty or
// being taken, and a full skid drops tok_ready before a third token can come.
module bhs_top_release
  import bhs_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [HOPPERS-1:0]                 tok_valid,
  input  logic [HOPPERS-1:0][HANDLE_W-1:0]   tok_handle,
  output logic [HOPPERS-1:0]                 tok_ready,

  output logic                               rel_valid,
  output logic [HANDLE_W-1:0]                rel_handle,
  input  logic                               rel_ready,

  output logic [31:0]                        token_count
);

  localparam int INDEX_W = 3;

  logic [HOPPERS-1:0][1:0][HANDLE_W-1:0]     skid_entry;
  logic [HOPPERS-1:0][1:0]                   skid_fill;
  logic [HOPPERS-1:0]                        skid_read;
  logic [HOPPERS-1:0]                        skid_write;
  logic [HOPPERS-1:0]                        skid_push;
  logic [HOPPERS-1:0]                        skid_pop;
  logic [HOPPERS-1:0]                        skid_held;
  logic [HOPPERS-1:0][HANDLE_W-1:0]          skid_head;

  logic [INDEX_W-1:0]                        last_grant;
  logic [INDEX_W-1:0]                        after_index;
  logic [INDEX_W-1:0]                        any_index;
  logic [INDEX_W-1:0]                        grant_index;
  logic [HOPPERS-1:0]                        granted;
  logic                                      after_found;
  logic                                      any_found;
  logic                                      load;
  logic                                      transfer;
  logic [15:0]                               count_low;
  logic [15:0]                               count_high;
  logic                                      low_full;

  // Checks wait for the first reset, because simulation may start from any state.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Skid buffers
  for (genvar h = 0; h < HOPPERS; h++) begin : g_skid
    logic [1:0] fill_kept;

    assign skid_push[h] = tok_valid[h] && tok_ready[h];
    assign skid_pop[h] = load && granted[h];
    assign skid_held[h] = skid_fill[h] != 2'd0;
    assign skid_head[h] = skid_entry[h][skid_read[h]];
    assign fill_kept = skid_fill[h] + {1'b0, skid_push[h]};

    // rel_ready arrives late, so the pop only selects between two fills
    // worked out beforehand.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_fill[h] <= 2'd0;
        skid_read[h] <= 1'b0;
        skid_write[h] <= 1'b0;
        tok_ready[h] <= 1'b0;
      end else begin
        skid_fill[h] <= skid_pop[h] ? fill_kept - 2'd1 : fill_kept;
        tok_ready[h] <= skid_pop[h] || fill_kept != 2'd2;
        if (skid_push[h]) begin
          skid_write[h] <= !skid_write[h];
        end
        if (skid_pop[h]) begin
          skid_read[h] <= !skid_read[h];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (skid_push[h]) begin
        skid_entry[h][skid_write[h]] <= tok_handle[h];
      end
    end

    // No token may arrive at a full skid
    always_ff @(posedge clk) begin
      if (rst_n && checks_armed && skid_push[h]) begin
        assert (skid_fill[h] != 2'd2);
      end
    end
  end

  // Round-robin pick, first held skid after the last grant
  always_comb begin
    after_index = '0;
    after_found = 1'b0;
    any_index = '0;
    any_found = 1'b0;
    for (int h = HOPPERS - 1; h >= 0; h--) begin
      if (skid_held[h] && INDEX_W'(h) > last_grant) begin
        after_index = INDEX_W'(h);
        after_found = 1'b1;
      end
      if (skid_held[h]) begin
        any_index = INDEX_W'(h);
        any_found = 1'b1;
      end
    end
    grant_index = after_found ? after_index : any_index;
  end

  always_comb begin
    granted = '0;
    granted[grant_index] = any_found;
  end

  // Output register
  assign load = !rel_valid || rel_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      last_grant <= '0;
    end else if (load) begin
      rel_valid <= any_found;
      if (any_found) begin
        last_grant <= grant_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rel_handle <= skid_head[grant_index];
    end
  end

  // Tokens sent
  //
  // The count is kept in two halves, and the carry into the upper half is
  // registered a cycle ahead, to keep a 32-bit increment out of one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer <= 1'b0;
      count_low <= 16'd0;
      count_high <= 16'd0;
      low_full <= 1'b0;
    end else begin
      transfer <= rel_valid && rel_ready;
      if (transfer) begin
        count_low <= count_low + 16'd1;
        low_full <= count_low == 16'hFFFE;
        if (low_full) begin
          count_high <= count_high + 16'd1;
        end
      end
    end
  end

  assign token_count = {count_high, count_low};

endmodule
