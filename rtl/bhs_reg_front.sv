// The register-port side of the bridge runs on reg_clk. It takes reg_req,
// holds address and data in its own registers while its request level is up,
// and raises reg_ack once the core side acknowledges. A new request is raised
// only while the synchronized acknowledge is low and the core side is alive,
// which also covers the first request after a reset of either domain.
module bhs_reg_front (
  input  logic          reg_clk,
  input  logic          rst_n,

  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  output logic          request,
  output logic          request_write,
  output logic [15:0]   request_addr,
  output logic [31:0]   request_wdata,
  input  logic          acknowledge,
  input  logic          alive,
  input  logic [31:0]   response_data
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    DONE
  } state_t;

  state_t  state;
  logic    acknowledge_sync;
  logic    alive_sync;
  logic    take;

  bhs_sync u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  bhs_sync u_alive_sync (
    .clk (reg_clk),
    .d   (alive),
    .q   (alive_sync)
  );

  assign take = state == IDLE && reg_req && alive_sync && !acknowledge_sync;

  // Four-phase sequence
  //
  // A core reset clears alive and loses the access the core side held, so a
  // request still waiting then is lowered and raised again once alive returns.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (!alive_sync) begin
            request <= 1'b0;
            state <= IDLE;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
            state <= DONE;
          end
        end

        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end else begin
            reg_ack <= alive_sync;
          end
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (state == REQUEST && alive_sync && acknowledge_sync) begin
      reg_rdata <= response_data;
    end
  end

  // Held request
  always_ff @(posedge reg_clk) begin
    if (take) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

endmodule
