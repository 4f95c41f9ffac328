// Slice and flush clock gating

module mbin_slice_clock (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       batch_open,
  input  logic       word_pending,
  input  logic       broadcast_last,
  input  logic [3:0] stat_idle,
  input  logic       context_active,

  output logic [3:0] slice_clk,
  output logic       flush_clk
);

  // Hold-off after the last delivered word, which covers the slice input
  // register, its bin FIFO and its registered idle flag, with one cycle of margin.
  localparam logic [2:0] HOLDOFF_CYCLES = 3'd4;

  logic [2:0] holdoff;
  logic       common_enable;
  logic       context_seen;
  logic [3:0] slice_enable;
  logic       flush_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= HOLDOFF_CYCLES;
      context_seen <= 1'b1;
    end else begin
      context_seen <= context_active;
      if (broadcast_last) begin
        holdoff <= HOLDOFF_CYCLES;
      end else if (holdoff != 3'd0) begin
        holdoff <= holdoff - 3'd1;
      end
    end
  end

  assign common_enable = !rst_n || batch_open || word_pending || (holdoff != 3'd0);

  // Slice gates
  for (genvar i = 0; i < 4; i++) begin : g_slice_gate
    assign slice_enable[i] = common_enable || !stat_idle[i];

    mbin_clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_enable[i]),
      .test_enable (scan_en),
      .gclk        (slice_clk[i])
    );
  end

  // Merger and AXI gate, held one cycle past the last context so that
  // every pulse leaving that domain has cleared before its clock stops
  assign flush_enable = !rst_n || context_active || context_seen;

  mbin_clock_gate u_flush_gate (
    .clk         (clk),
    .enable      (flush_enable),
    .test_enable (scan_en),
    .gclk        (flush_clk)
  );

endmodule
