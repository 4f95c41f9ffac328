// Top clock gating

module mbin_slice_clock (
  input  logic       clk,
  input  logic       west_rst_n,
  input  logic       slice_rst_n,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       slice_wake,
  input  logic [3:0] stat_idle,
  input  logic       context_active,
  input  logic       sync_rst_n,
  input  logic       data_wake,
  input  logic       crossing_wake,
  input  logic       bridge_busy,

  output logic [3:0] slice_clk,
  output logic       flush_clk,
  output logic       west_clk,
  output logic       east_clk
);

  // Slice gate enables
  // Each enable is a register beside its gate, so that the intake's wake and the slice's idle flag reach the gate
  // from registers. Reset holds the gates open, so that the slices see their reset with the clock running.
  logic [3:0] slice_enable;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      slice_enable <= 4'hF;
    end else begin
      slice_enable <= {4{slice_wake}} | ~stat_idle;
    end
  end

  // Slice gates
  for (genvar i = 0; i < 4; i++) begin : g_slice_gate
    mbin_clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_enable[i]),
      .test_enable (scan_en),
      .gclk        (slice_clk[i])
    );
  end

  // Merger and AXI gate, held one cycle past the last context so that
  // every pulse leaving that domain has cleared before its clock stops
  // The copy runs on the east clock, whose enable contains this gate's.
  logic context_seen;
  logic flush_enable;

  always_ff @(posedge east_clk) begin
    if (!rst_n) begin
      context_seen <= 1'b1;
    end else begin
      context_seen <= context_active;
    end
  end

  assign flush_enable = !rst_n || context_active || context_seen;

  mbin_clock_gate u_flush_gate (
    .clk         (clk),
    .enable      (flush_enable),
    .test_enable (scan_en),
    .gclk        (flush_clk)
  );

  // Intake data gate, open while a word is in the pin register, the queue or stage one
  logic west_enable;

  assign west_enable = !west_rst_n || data_wake;

  mbin_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (west_enable),
    .test_enable (scan_en),
    .gclk        (west_clk)
  );

  // East strip gate
  // Its enable contains the flush gate's, so that the register block and the batch context see every edge on which
  // the merger or the AXI master can send them a pulse. The synchronizer's output opens it for the east strip's reset
  // register, and the crossing registers open it for every edge on which one of them changes.
  logic east_enable;

  assign east_enable = flush_enable || !sync_rst_n || crossing_wake || bridge_busy;

  mbin_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (east_enable),
    .test_enable (scan_en),
    .gclk        (east_clk)
  );

endmodule
