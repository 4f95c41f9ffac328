// Core reset tree

module mbin_reset_tree #(
  parameter int REGIONS = 3
) (
  input  logic               clk,
  input  logic [REGIONS-1:0] region_clk,
  input  logic               rst_in_n,
  output logic               rst_sync_n,
  output logic [REGIONS-1:0] rst_out_n
);

  mbin_reset_sync u_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .rst_out_n (rst_sync_n)
  );

  // Release every region from a register of its own
  // All of them take the synchronizer's output, so every region enters and leaves reset on the same edge, one cycle
  // after the synchronizer. Synthesis keeps the copies apart, so that each drives only its own region. A region's
  // register may run on a gated clock whose gate passes every edge on which the register changes.
  for (genvar i = 0; i < REGIONS; i++) begin : g_region
    (* keep *) logic region_rst_n;

    always_ff @(posedge region_clk[i]) begin
      region_rst_n <= rst_sync_n;
    end

    assign rst_out_n[i] = region_rst_n;
  end

endmodule
