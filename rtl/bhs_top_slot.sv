// The slot unit counts cycles into slots of SLOT_CYCLES and slots into a
// superframe of SUPERFRAME_SLOTS. Once enabled it waits for slot_sync, and
// every slot_sync it samples restarts slot 0 in the next cycle. Each slot start
// goes to the hoppers on a strobe of its own, one register per hopper, with the
// index of the starting slot and of the one after it.
module bhs_top_slot
  import bhs_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   slot_sync,

  input  logic                                   control_write,
  input  logic                                   cycles_write,
  input  logic                                   superframe_write,
  input  logic [15:0]                            write_data,

  output logic                                   slot_enable,
  output logic [15:0]                            slot_cycles,
  output logic [7:0]                             superframe_slots,
  output logic [PLAN_INDEX_W-1:0]                slot_index,
  output logic [15:0]                            superframe_count,

  output logic [HOPPERS-1:0]                     ss_valid,
  output logic [HOPPERS-1:0][PLAN_INDEX_W-1:0]   ss_index,
  output logic [HOPPERS-1:0][PLAN_INDEX_W-1:0]   ss_next
);

  localparam int MIN_SLOT_CYCLES = 16;
  localparam int MAX_SUPERFRAME = 1 << PLAN_INDEX_W;

  logic                        enable_next;
  logic                        running;
  logic [15:0]                 remaining;
  logic                        restart;
  logic                        advance;
  logic                        start_next;
  logic                        slot_start;
  logic [PLAN_INDEX_W-1:0]     last_slot;
  logic [PLAN_INDEX_W-1:0]     following;
  logic [PLAN_INDEX_W-1:0]     next_index;

  // Configuration
  //
  // Out-of-range values are folded in when written, so the counters never
  // see them and a read returns the stored value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_enable <= 1'b0;
      slot_cycles <= 16'd256;
      last_slot <= PLAN_INDEX_W'(MAX_SUPERFRAME - 1);
    end else begin
      if (control_write) begin
        slot_enable <= write_data[0];
      end
      if (cycles_write) begin
        if (write_data[15:0] < 16'(MIN_SLOT_CYCLES)) begin
          slot_cycles <= 16'(MIN_SLOT_CYCLES);
        end else begin
          slot_cycles <= write_data[15:0];
        end
      end
      if (superframe_write) begin
        if (write_data[7:0] == 8'd0 || write_data[7:0] > 8'(MAX_SUPERFRAME)) begin
          last_slot <= PLAN_INDEX_W'(MAX_SUPERFRAME - 1);
        end else begin
          last_slot <= PLAN_INDEX_W'(write_data[7:0] - 8'd1);
        end
      end
    end
  end

  assign superframe_slots = {1'b0, last_slot} + 8'd1;

  // Slot timing
  //
  // The enable that is being written counts already, so clearing SLOT_CTRL
  // leaves no slot start after the write's own cycle. The start cycle fixes
  // the slot's length and the index of the slot after it, from the settings
  // as they are in that cycle.
  assign enable_next = control_write ? write_data[0] : slot_enable;
  assign restart = enable_next && slot_sync;
  assign advance = enable_next && running && !slot_start && remaining == 16'd1;
  assign start_next = restart || advance;
  assign following = (slot_index >= last_slot) ? '0 : slot_index + PLAN_INDEX_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot_start <= 1'b0;
      slot_index <= '0;
      superframe_count <= 16'd0;
    end else begin
      running <= enable_next && (running || slot_sync);
      slot_start <= start_next;
      if (restart) begin
        slot_index <= '0;
      end else if (advance) begin
        slot_index <= next_index;
      end
      if (restart || (advance && next_index == '0)) begin
        superframe_count <= superframe_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      remaining <= slot_cycles - 16'd1;
      next_index <= following;
    end else if (running) begin
      remaining <= remaining - 16'd1;
    end
  end

  // Strobe, one register per hopper
  for (genvar h = 0; h < HOPPERS; h++) begin : g_strobe
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ss_valid[h] <= 1'b0;
      end else begin
        ss_valid[h] <= slot_start;
      end
    end

    always_ff @(posedge clk) begin
      if (slot_start) begin
        ss_index[h] <= slot_index;
        ss_next[h] <= following;
      end
    end
  end

endmodule
