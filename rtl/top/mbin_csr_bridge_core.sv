// Register bridge, core side

module mbin_csr_bridge_core (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,

  input  logic        bridge_req,
  input  logic        hold_we,
  input  logic [7:0]  hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        bridge_ack,

  output logic        access_start,
  output logic        access_we,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  output logic        busy
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ACKNOWLEDGE
  } bridge_state_t;

  bridge_state_t state;

  logic req_sync;
  logic start;

  mbin_sync u_req_sync (
    .clk      (clk),
    .async_in (bridge_req),
    .sync_out (req_sync)
  );

  // A request still high after a core reset is served again
  assign start = (state == IDLE) && req_sync;

  // Keep the east gate open from the synchronized request until the bridge is idle again
  assign busy = req_sync || (state != IDLE);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bridge_ack <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= start;
      case (state)
        IDLE: begin
          if (start) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (access_done) begin
            bridge_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        default: begin
          if (!req_sync) begin
            bridge_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Sample the held request once the synchronized request has risen
  always_ff @(posedge gated_clk) begin
    if (start) begin
      access_we <= hold_we;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

endmodule
