// Clock gate that opens one edge late

module mbin_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic enable_late;

  always_ff @(posedge clk) begin
    enable_late <= enable;
  end

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable_late),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
