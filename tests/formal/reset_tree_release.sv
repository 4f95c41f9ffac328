// Same-edge release of the core reset regions
//
// Every region's reset register must hold the same value as the others in every cycle after the first, so that
// the intake's credits and the east strip's context slots leave reset together.

module reset_tree_release_props #(
  parameter int REGIONS = 3
) (
  input logic               clk,
  input logic [REGIONS-1:0] rst_out_n
);
  logic past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  always_comb begin
    if (past_valid) begin
      assert ((rst_out_n == '0) || (rst_out_n == '1));
    end
  end
endmodule

bind mbin_reset_tree reset_tree_release_props #(.REGIONS (REGIONS)) u_release_props (
  .clk       (clk),
  .rst_out_n (rst_out_n)
);
