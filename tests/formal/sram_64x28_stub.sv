// The batch table memory as a black box: the proof concerns only its valid flags
(* blackbox *)
module mbin_sram_64x28 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);
endmodule
