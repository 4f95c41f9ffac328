// Slice clock whose flush gate stops with the last context

module mbin_slice_clock (
  input  logic       clk,
  input  logic       slice_rst_n,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       slice_wake,
  input  logic [3:0] stat_idle,
  input  logic       context_active,

  output logic [3:0] slice_clk,
  output logic       flush_clk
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

  // Merger and AXI gate, open in reset and while a context is active
  logic context_seen;
  logic flush_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_seen <= 1'b1;
    end else begin
      context_seen <= context_active;
    end
  end

  assign flush_enable = !rst_n || context_active;

  mbin_clock_gate u_flush_gate (
    .clk         (clk),
    .enable      (flush_enable),
    .test_enable (scan_en),
    .gclk        (flush_clk)
  );

endmodule
