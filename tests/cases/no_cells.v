// Netlist without cells, for the netlist checks
module no_cells (input a, output y);
  assign y = a;
endmodule
