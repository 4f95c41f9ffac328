// Netlist that names the withdrawn macro, for the macro-set check
module withdrawn_case (input clk);
  fakeram_256x128 u_ram (.clk(clk));
endmodule
