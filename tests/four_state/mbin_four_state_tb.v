// Four-state reset check of mbin_top

`timescale 1ns / 1ps

module mbin_four_state_tb;

  reg          core_clk;
  reg          reg_clk;
  reg          core_rst_n;
  reg          reg_rst_n;
  reg          prim_valid;
  wire         prim_ready;
  reg  [63:0]  prim_data;
  wire [31:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire [2:0]   axi_awsize;
  wire [1:0]   axi_awburst;
  wire [3:0]   axi_awcache;
  wire [2:0]   axi_awprot;
  wire         axi_awvalid;
  reg          axi_awready;
  wire [127:0] axi_wdata;
  wire [15:0]  axi_wstrb;
  wire         axi_wlast;
  wire         axi_wvalid;
  reg          axi_wready;
  reg  [1:0]   axi_bresp;
  reg          axi_bvalid;
  wire         axi_bready;
  reg          csr_req;
  wire         csr_ack;
  reg          csr_we;
  reg  [7:0]   csr_addr;
  reg  [31:0]  csr_wdata;
  wire [31:0]  csr_rdata;
  reg          scan_en;
  reg  [87:0]  scan_in;
  wire [87:0]  scan_out;

  mbin_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .prim_valid  (prim_valid),
    .prim_ready  (prim_ready),
    .prim_data   (prim_data),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .csr_req     (csr_req),
    .csr_ack     (csr_ack),
    .csr_we      (csr_we),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  integer errors;
  integer core_edges;
  integer bursts_open;
  integer beats;
  integer batches_done;
  integer bursts_done;
  reg     checking;
  reg     no_reset;

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // Control outputs must be known at every edge once the reset has acted
  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
    if (checking) begin
      if (^{prim_ready, axi_awvalid, axi_wvalid, axi_bready} === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("FOUR STATE FAIL %0t: prim_ready %b awvalid %b wvalid %b bready %b", $time, prim_ready,
                   axi_awvalid, axi_wvalid, axi_bready);
      end
      if (^{axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot, axi_wlast, axi_wstrb, scan_out} === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("FOUR STATE FAIL %0t: awlen %b awsize %b awburst %b awcache %b awprot %b wlast %b wstrb %h", $time,
                   axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot, axi_wlast, axi_wstrb);
      end
      if (axi_awvalid === 1'b1 && ^axi_awaddr === 1'bx) begin
        errors = errors + 1;
        if (errors < 10) $display("FOUR STATE FAIL %0t: awaddr %h with awvalid high", $time, axi_awaddr);
      end
      if (axi_wvalid === 1'b1 && ^axi_wdata === 1'bx) begin
        errors = errors + 1;
        if (errors < 10) $display("FOUR STATE FAIL %0t: wdata %h with wvalid high", $time, axi_wdata);
      end
    end
  end

  always @(posedge reg_clk) begin
    if (checking && csr_ack === 1'bx) begin
      errors = errors + 1;
      if (errors < 10) $display("FOUR STATE FAIL %0t: csr_ack %b", $time, csr_ack);
    end
  end

  // Slave that takes every beat and answers each burst
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      bursts_open = 0;
    end else begin
      axi_awready <= 1'b1;
      axi_wready <= 1'b1;
      if (axi_wvalid === 1'b1 && axi_wready) begin
        beats = beats + 1;
        if (axi_wlast === 1'b1) bursts_open = bursts_open + 1;
      end
      if (axi_bvalid && axi_bready === 1'b1) begin
        bursts_open = bursts_open - 1;
        bursts_done = bursts_done + 1;
      end
      axi_bvalid <= bursts_open > 0;
      axi_bresp <= 2'b00;
    end
  end

  task csr_write;
    input [7:0] address;
    input [31:0] data;
    integer waited;
    begin
      @(posedge reg_clk);
      #1;
      csr_we = 1'b1;
      csr_addr = address;
      csr_wdata = data;
      csr_req = 1'b1;
      waited = 0;
      while (csr_ack !== 1'b1 && waited < 50) begin
        @(posedge reg_clk);
        waited = waited + 1;
      end
      #1;
      csr_req = 1'b0;
      while (csr_ack !== 1'b0 && waited < 100) begin
        @(posedge reg_clk);
        waited = waited + 1;
      end
      if (waited >= 50) begin
        errors = errors + 1;
        $display("FOUR STATE FAIL %0t: register write of 0x%h not acknowledged", $time, address);
      end
    end
  endtask

  task send;
    input [63:0] word;
    integer waited;
    begin
      @(negedge core_clk);
      prim_valid = 1'b1;
      prim_data = word;
      @(posedge core_clk);
      waited = 0;
      while (prim_ready !== 1'b1 && waited < 500) begin
        @(posedge core_clk);
        waited = waited + 1;
      end
      if (waited >= 500) begin
        errors = errors + 1;
        $display("FOUR STATE FAIL %0t: primitive word not taken", $time);
      end
      @(negedge core_clk);
      prim_valid = 1'b0;
    end
  endtask

  // Box of tiles x0..x1, y0..y1 with its flags
  function [63:0] box;
    input [15:0] x0;
    input [15:0] x1;
    input [14:0] y0;
    input [14:0] y1;
    input has_prim;
    input close;
    box = {close, has_prim, y1, y0, x1, x0};
  endfunction

  integer i;
  initial begin
    errors = 0;
    core_edges = 0;
    beats = 0;
    batches_done = 0;
    bursts_done = 0;
    bursts_open = 0;
    checking = 1'b0;
    no_reset = $test$plusargs("no_reset");
    prim_valid = 1'b0;
    prim_data = 64'h0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bresp = 2'b00;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = 8'h0;
    csr_wdata = 32'h0;
    scan_en = 1'b0;
    scan_in = 88'h0;

    // Both resets at their minimum length, or none for the failing case
    core_rst_n = no_reset;
    reg_rst_n = no_reset;
    repeat (2) @(posedge core_clk);
    #0.1;
    checking = 1'b1;
    $display("four-state: resets asserted, checking control outputs");
    repeat (14) @(posedge core_clk);
    repeat (4) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("four-state: resets released at %0t", $time);

    // Program an 8 x 4 screen and three batch table entries
    csr_write(8'h02, 32'h0000_0307);
    csr_write(8'h40, 32'h0010_0000);
    csr_write(8'h41, 32'h0010_1000);
    csr_write(8'h42, 32'h0010_2000);
    csr_write(8'h01, 32'h0000_0001);
    $display("four-state: registers written at %0t", $time);

    // Short batches over memories that start unknown
    for (i = 0; i < 5; i = i + 1) send(box(i, i + 2, 0, 1, 1'b1, i == 4));
    send(box(0, -1, 0, -1, 1'b0, 1'b1));
    send(box(0, 7, 0, 3, 1'b1, 1'b1));
    repeat (600) @(posedge core_clk);
    $display("four-state: %0d W beats, %0d responses", beats, bursts_done);
    if (bursts_done < 3) begin
      errors = errors + 1;
      $display("FOUR STATE FAIL: only %0d bursts answered, expected at least 3", bursts_done);
    end
    if (errors == 0) $display("FOUR STATE PASS");
    else $display("FOUR STATE FAIL: %0d unknown control outputs seen", errors);
    $finish;
  end

endmodule
