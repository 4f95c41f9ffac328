// Register port requester

module mbin_csr_driver
  import mbin_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        req,
  output logic        we,
  output logic [7:0]  addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  bit busy;
  bit write_active;
  bit committed;
  bit [7:0] active_address;
  bit [31:0] active_data;
  int timeout_cycles;
  int transfers;

  initial begin
    req = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    busy = 1'b0;
    write_active = 1'b0;
    timeout_cycles = 400;
    transfers = 0;
  end

  // Drop the request with the requester's own reset
  always @(negedge rst_n) req = 1'b0;

  // Four-phase transfer; completed is 0 when a register reset cut it
  task automatic transfer(input bit write, input bit [7:0] address, input bit [31:0] data,
                          output bit [31:0] read_data, output bit completed);
    int waited;
    completed = 1'b0;
    read_data = '0;
    while (busy) @(posedge clk);
    busy = 1'b1;

    // Drive and sample 1 ns after the reg_clk edge, clear of both clocks' edges
    @(posedge clk);
    #1;
    if (!rst_n) begin
      busy = 1'b0;
      return;
    end

    req = 1'b1;
    we = write;
    addr = address;
    wdata = write ? data : random32();
    write_active = write;
    committed = 1'b0;
    active_address = address;
    active_data = data;
    if (write) board.write_start(address, data);

    // Wait for the acknowledge
    waited = 0;
    do begin
      @(posedge clk);
      #1;
      waited++;
    end while (rst_n && !ack && waited < timeout_cycles);
    if (!rst_n) begin
      if (write && !committed) board.write_end(address, data, 1'b0);
      write_active = 1'b0;
      busy = 1'b0;
      return;
    end
    if (!ack) begin
      board.fail($sformatf("register %s of 0x%02h: no csr_ack within %0d reg_clk cycles",
                           write ? "write" : "read", address, timeout_cycles));
      req = 1'b0;
      write_active = 1'b0;
      busy = 1'b0;
      return;
    end
    read_data = rdata;
    if (write && !committed) board.write_end(address, data, 1'b1);
    write_active = 1'b0;
    req = 1'b0;

    // Wait for the acknowledge to fall
    waited = 0;
    do begin
      @(posedge clk);
      #1;
      waited++;
    end while (rst_n && ack && waited < timeout_cycles);
    if (rst_n && ack) board.fail($sformatf("register 0x%02h: csr_ack stays high after csr_req fell", address));
    completed = 1'b1;
    transfers++;
    busy = 1'b0;
  endtask

  // Count a write in effect from the moment csr_ack rises
  always @(posedge ack) begin
    if (write_active && !committed && rst_n) begin
      board.write_end(active_address, active_data, 1'b1);
      committed = 1'b1;
    end
  end

  // Catch an acknowledge with no request behind it
  logic ack_before;
  logic req_before;
  initial begin
    ack_before = 1'b0;
    req_before = 1'b0;
  end
  always @(posedge clk) begin
    if (rst_n && ack && !ack_before && !req_before)
      board.fail("csr_ack rose with csr_req low");
    ack_before <= ack && rst_n;
    req_before <= req;
  end

endmodule
