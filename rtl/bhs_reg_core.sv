// Core side of the register bridge. It takes the request level from the
// register-port side through a synchronizer, captures address and data when it
// accepts, and runs the access on the hopper register bus or the top registers.
// If the request falls before the access completes, the access is finished
// without raising the acknowledge. After its own reset it waits for the request
// to be seen low, and shows this on alive, so a request that was up across a
// core reset is dropped and raised again by the register-port side. The captured
// request, the column stage and the read data run on a clock gate that opens
// with the synchronized request and stays open while the access is busy.
module bhs_reg_core
  import bhs_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            request,
  input  logic                            request_write,
  input  logic [15:0]                     request_addr,
  input  logic [31:0]                     request_wdata,
  output logic                            acknowledge,
  output logic                            alive,
  output logic [31:0]                     response_data,

  output logic [HOPPERS-1:0]              rb_valid,
  output logic [HOPPERS-1:0]              rb_write,
  output logic [HOPPERS-1:0][11:0]        rb_addr,
  output logic [HOPPERS-1:0][31:0]        rb_wdata,
  input  logic [HOPPERS-1:0]              rb_ack,
  input  logic [HOPPERS-1:0][31:0]        rb_rdata,
  output logic                            borrow_request,

  output logic                            top_access,
  output logic                            top_write,
  output logic [11:0]                     top_offset,
  output logic [15:0]                     top_wdata,
  input  logic                            top_done,
  input  logic [31:0]                     top_rdata
);

  localparam int COLUMNS = HOPPERS / 2;

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    ISSUE,
    HOPPER_WAIT,
    TOP_WAIT,
    ACK
  } state_t;

  state_t                         state;
  logic                           gated_clk;
  logic                           request_sync;
  logic                           dropped;
  logic                           access_write;
  logic [15:0]                    access_addr;
  logic [31:0]                    access_wdata;
  logic                           to_hopper;
  logic                           to_top;
  logic                           to_group;
  logic [HOPPERS-1:0]             bus_valid;

  logic [HOPPERS-1:0]             hopper_valid;
  logic [COLUMNS-1:0]             column_write;
  logic [COLUMNS-1:0][11:0]       column_addr;
  logic [COLUMNS-1:0][31:0]       column_wdata;
  logic [COLUMNS-1:0]             column_ack;
  logic [COLUMNS-1:0][31:0]       column_rdata;
  logic                           hopper_done;
  logic [31:0]                    hopper_data;

  logic                           busy;
  logic                           finish;
  logic [31:0]                    result;

  bhs_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Access decode
  assign to_hopper = !access_addr[15];
  assign to_top = access_addr[15:12] == TOP_SPACE;
  assign to_group = access_addr[11:10] == 2'b00;

  // Completion
  assign busy = state == ISSUE || state == HOPPER_WAIT || state == TOP_WAIT;

  always_comb begin
    finish = 1'b0;
    result = 32'd0;
    case (state)
      ISSUE: begin
        finish = !to_hopper && !to_top;
      end
      HOPPER_WAIT: begin
        finish = hopper_done;
        result = hopper_data;
      end
      TOP_WAIT: begin
        finish = top_done;
        result = top_rdata;
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  // Handshake and access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      alive <= 1'b0;
      acknowledge <= 1'b0;
      dropped <= 1'b0;
      bus_valid <= '0;
      borrow_request <= 1'b0;
      top_access <= 1'b0;
    end else begin
      bus_valid <= '0;
      borrow_request <= 1'b0;
      top_access <= 1'b0;

      case (state)
        WAIT_LOW: begin
          if (!request_sync) begin
            alive <= 1'b1;
            state <= IDLE;
          end
        end

        IDLE: begin
          if (request_sync) begin
            dropped <= 1'b0;
            state <= ISSUE;
          end
        end

        ISSUE: begin
          if (to_hopper) begin
            bus_valid[access_addr[14:12]] <= 1'b1;
            borrow_request <= to_group;
            state <= HOPPER_WAIT;
          end else if (to_top) begin
            top_access <= 1'b1;
            state <= TOP_WAIT;
          end
        end

        ACK: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
        end
      endcase

      if (busy && !request_sync) begin
        dropped <= 1'b1;
      end

      if (finish) begin
        if (dropped || !request_sync) begin
          state <= IDLE;
        end else begin
          acknowledge <= 1'b1;
          state <= ACK;
        end
      end
    end
  end

  // Data clock gate
  //
  // The capture edge comes while request_sync is high, and every later load of
  // the access (column stage, hopper read data, response) while busy. A late
  // hopper acknowledge outside busy may leave column_rdata stale, which is
  // harmless because only HOPPER_WAIT reads it. None of these flops has a reset.
  bhs_clock_gate u_gate (
    .clk         (clk),
    .enable      (request_sync || busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Captured request, held for the whole access
  always_ff @(posedge gated_clk) begin
    if (state == IDLE && request_sync) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (finish) begin
      response_data <= result;
    end
  end

  assign top_write = access_write;
  assign top_offset = access_addr[11:0];
  assign top_wdata = access_wdata[15:0];

  // Register bus, column stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hopper_valid <= '0;
    end else begin
      hopper_valid <= bus_valid;
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    always_ff @(posedge gated_clk) begin
      column_write[c] <= access_write;
      column_addr[c] <= access_addr[11:0];
      column_wdata[c] <= access_wdata;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_ack[c] <= 1'b0;
      end else begin
        column_ack[c] <= rb_ack[c] || rb_ack[c + COLUMNS];
      end
    end

    always_ff @(posedge gated_clk) begin
      if (rb_ack[c]) begin
        column_rdata[c] <= rb_rdata[c];
      end else if (rb_ack[c + COLUMNS]) begin
        column_rdata[c] <= rb_rdata[c + COLUMNS];
      end
    end
  end

  for (genvar h = 0; h < HOPPERS; h++) begin : g_hopper
    assign rb_valid[h] = hopper_valid[h];
    assign rb_write[h] = column_write[h % COLUMNS];
    assign rb_addr[h] = column_addr[h % COLUMNS];
    assign rb_wdata[h] = column_wdata[h % COLUMNS];
  end

  // Hopper response
  always_comb begin
    hopper_done = 1'b0;
    hopper_data = 32'd0;
    for (int c = 0; c < COLUMNS; c++) begin
      hopper_done = hopper_done || column_ack[c];
      if (column_ack[c]) begin
        hopper_data = hopper_data | column_rdata[c];
      end
    end
  end

endmodule
