// AXI4 write slave with programmable stalls

module mbin_axi_slave
  import mbin_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  int aw_stall_percent;
  int w_stall_percent;
  int error_percent;
  int early_beat_limit;
  bit response_hold;
  int address_count;
  int beat_count;
  int response_count;

  logic        aw_waiting;
  logic [31:0] aw_held_address;
  logic [7:0]  aw_held_length;
  logic [6:0]  aw_held_attributes;
  logic        w_waiting;
  logic [127:0] w_held_data;
  logic        w_held_last;

  initial begin
    aw_stall_percent = 0;
    w_stall_percent = 0;
    error_percent = 0;
    early_beat_limit = 256;
    response_hold = 1'b0;
    address_count = 0;
    beat_count = 0;
    response_count = 0;
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = 2'b00;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
  end

  // Drop back to no stalls
  task automatic no_stalls();
    aw_stall_percent = 0;
    w_stall_percent = 0;
    error_percent = 0;
    early_beat_limit = 256;
    response_hold = 1'b0;
    board.response_delay_min = 0;
    board.response_delay_max = 0;
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= 2'b00;
      aw_waiting <= 1'b0;
      w_waiting <= 1'b0;
      address_count <= 0;
      beat_count <= 0;
      response_count <= 0;
    end else begin
      // Hold every channel stable until its handshake
      if (aw_waiting && !(awvalid && awaddr == aw_held_address && awlen == aw_held_length &&
                          {awprot, awcache} == aw_held_attributes))
        board.fail($sformatf("AW 0x%08h changed or withdrawn before awready", aw_held_address));
      if (w_waiting && !(wvalid && wdata == w_held_data && wlast == w_held_last))
        board.fail("W beat changed or withdrawn before wready");
      aw_waiting <= awvalid && !awready;
      aw_held_address <= awaddr;
      aw_held_length <= awlen;
      aw_held_attributes <= {awprot, awcache};
      w_waiting <= wvalid && !wready;
      w_held_data <= wdata;
      w_held_last <= wlast;

      // Take handshakes in channel order of this edge
      if (awvalid && awready) begin
        board.on_address(awaddr, awlen, awsize, awburst, awcache, awprot);
        address_count <= address_count + 1;
      end
      if (wvalid && wready) begin
        board.on_data(wdata, wstrb, wlast);
        beat_count <= beat_count + 1;
      end
      if (bvalid && bready) begin
        board.on_response(bresp);
        response_count <= response_count + 1;
      end

      awready <= !chance(aw_stall_percent);
      wready <= !chance(w_stall_percent) && board.addressed_beats_left() + early_beat_limit > 0;

      // Present responses in order once due
      if (!bvalid || bready) begin
        if (!response_hold && board.response_ready() && !(bvalid && !bready)) begin
          bvalid <= 1'b1;
          if (chance(error_percent)) bresp <= chance(50) ? 2'b10 : 2'b11;
          else bresp <= 2'b00;
        end else begin
          bvalid <= 1'b0;
        end
      end
    end
  end

endmodule
