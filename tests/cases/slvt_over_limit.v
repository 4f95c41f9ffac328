// Netlist with 3 of 8 logic cells in SLVT (37.5%), for the SLVT check
module slvt_over_limit (input clk, input a, input b, output y);
  wire n1, n2, n3, n4, n5;
  TAPCELL_ASAP7_75t_R tap_0 ();
  TAPCELL_ASAP7_75t_R tap_1 ();
  DFFHQNx1_ASAP7_75t_L r_a (.CLK(clk), .D(a), .QN(n1));
  DFFHQNx1_ASAP7_75t_L r_b (.CLK(clk), .D(b), .QN(n2));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(n2), .Y(n3));
  INVx1_ASAP7_75t_SL u_inv (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_SL u_buf (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_R u_out (.A(n5), .Y(y));
  TIELOx1_ASAP7_75t_R u_tie ();
  FILLER_ASAP7_75t_R fill_0 ();
  INVx1_ASAP7_75t_R \u_spare[0] (.A(1'b0), .Y());
endmodule
