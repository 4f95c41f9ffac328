// Slice netlist with seven of its eight macros, for the macro-set check
module mbin_slice (input core_clk);
  fakeram_256x64 \u_buf0_bank0_lo.u_macro  (.clk(core_clk));
  fakeram_256x64 \u_buf0_bank0_hi.u_macro  (.clk(core_clk));
  fakeram_256x64 \u_buf0_bank1_lo.u_macro  (.clk(core_clk));
  fakeram_256x64 \u_buf0_bank1_hi.u_macro  (.clk(core_clk));
  fakeram_256x64 \u_buf1_bank0_lo.u_macro  (.clk(core_clk));
  fakeram_256x64 \u_buf1_bank0_hi.u_macro  (.clk(core_clk));
  fakeram_256x64 \u_buf1_bank1_lo.u_macro  (.clk(core_clk));
  TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
