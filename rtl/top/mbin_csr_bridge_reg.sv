// Register bridge, register port side

module mbin_csr_bridge_reg (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        bridge_req,
  output logic        hold_we,
  output logic [7:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        bridge_ack,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ACKNOWLEDGE
  } bridge_state_t;

  bridge_state_t state;

  logic        pin_req;
  logic        pin_we;
  logic [7:0]  pin_addr;
  logic [31:0] pin_wdata;
  logic        ack_sync;
  logic        start;

  // Capture the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_req <= 1'b0;
    end else begin
      pin_req <= csr_req;
    end
  end

  always_ff @(posedge clk) begin
    pin_we <= csr_we;
    pin_addr <= csr_addr;
    pin_wdata <= csr_wdata;
  end

  mbin_sync u_ack_sync (
    .clk      (clk),
    .async_in (bridge_ack),
    .sync_out (ack_sync)
  );

  // A new request waits until the core side has dropped its acknowledge
  assign start = (state == IDLE) && pin_req && !ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bridge_req <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            bridge_req <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            bridge_req <= 1'b0;
            csr_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        default: begin
          if (!pin_req) begin
            csr_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Holding registers, loaded only when a request starts
  always_ff @(posedge clk) begin
    if (start) begin
      hold_we <= pin_we;
      hold_addr <= pin_addr;
      hold_wdata <= pin_wdata;
    end
  end

  // Read data, stable on the core side while its acknowledge is high
  always_ff @(posedge clk) begin
    if ((state == REQUEST) && ack_sync) begin
      csr_rdata <= core_rdata;
    end
  end

endmodule
