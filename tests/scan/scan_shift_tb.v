// Scan shift testbench

`timescale 1ns / 1ps

// Add a clock-to-output delay to each flop, so that flops on gated clocks
// sample before their neighbours on the ungated clock change in zero-delay simulation.
`define DELAYED_FLOP(name) \
module name``_delayed (output QN, input D, input SE, input SI, input CLK); \
  wire model_qn; \
  name``_ASAP7_75t_R model (.QN(model_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK)); \
  assign #0.02 QN = model_qn; \
endmodule

`define DELAYED_PLAIN_FLOP(name) \
module name``_delayed (output QN, input D, input CLK); \
  wire model_qn; \
  name``_ASAP7_75t_R model (.QN(model_qn), .D(D), .CLK(CLK)); \
  assign #0.02 QN = model_qn; \
endmodule

`DELAYED_FLOP(SDFHx1)
`DELAYED_FLOP(SDFHx2)
`DELAYED_FLOP(SDFHx3)
`DELAYED_FLOP(SDFHx4)
`DELAYED_PLAIN_FLOP(DFFHQNx1)
`DELAYED_PLAIN_FLOP(DFFHQNx2)
`DELAYED_PLAIN_FLOP(DFFHQNx3)

module DFFASRHQNx1_delayed (output QN, input D, input RESETN, input SETN, input CLK);
  wire model_qn;
  DFFASRHQNx1_ASAP7_75t_R model (.QN(model_qn), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));
  assign #0.02 QN = model_qn;
endmodule

module scan_shift_tb;

  localparam integer WIDTH = `SCAN_WIDTH;
  localparam integer FIRST = `FIRST_CHAIN;
  localparam integer LAST = `LAST_CHAIN;
  localparam integer FLOPS = `SCAN_FLOPS;
  localparam integer CYCLES = `SHIFT_CYCLES;
  localparam integer MIN_COMPARED = 64;

  reg              clock;
  reg  [WIDTH-1:0] scan_in;
  wire [WIDTH-1:0] scan_out;
  reg  [WIDTH-1:0] pattern [0:CYCLES-1];
  reg  [WIDTH-1:0] observed [0:CYCLES-1];
  reg  [31:0]      netlist_length [FIRST:LAST];
  reg              netlist_parity [FIRST:LAST];

  integer seed;
  integer cycle;
  integer chain;
  integer length;
  integer parity;
  integer errors;
  integer first_error;
  integer total_length;
  integer failures;
  reg     expected;

  // Hold scan_en high and run every clock port from one 100 MHz source
  `DUT dut (
    .core_clk (clock),
`ifdef REG_CLOCK
    .reg_clk  (clock),
`endif
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial clock = 1'b0;
  always #5 clock = ~clock;

  initial begin
    $readmemh(`LENGTH_FILE, netlist_length);
    $readmemh(`PARITY_FILE, netlist_parity);
    seed = 20;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)
      pattern[cycle] = {$random(seed), $random(seed), $random(seed), $random(seed)};

    // Drive each bit after the falling edge and sample just before the rising edge
    $display("scan shift: %0d cycles on chains %0d to %0d", CYCLES, FIRST, LAST);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4;
      observed[cycle] = scan_out;
      @(posedge clock);
      @(negedge clock);
      if (cycle % 100 == 99)
        $display("scan shift: %0d cycles shifted", cycle + 1);
    end

    // Take each chain's length from its first known output bit, compare the whole pattern,
    // then hold length and inversion to the chain traced in the netlist
    total_length = 0;
    failures = 0;
    for (chain = FIRST; chain <= LAST; chain = chain + 1) begin
      length = -1;
      for (cycle = CYCLES - 1; cycle >= 0; cycle = cycle - 1)
        if (observed[cycle][chain] === 1'b0 || observed[cycle][chain] === 1'b1)
          length = cycle;
      if (length < 0) begin
        $display("chain %0d: FAIL, scan_out[%0d] never known", chain, chain);
        failures = failures + 1;
      end else if (CYCLES - length < MIN_COMPARED) begin
        $display("chain %0d: FAIL, scan_out[%0d] first known after %0d cycles", chain, chain, length);
        failures = failures + 1;
      end else begin
        parity = observed[length][chain] ^ pattern[0][chain];
        errors = 0;
        first_error = -1;
        for (cycle = length; cycle < CYCLES; cycle = cycle + 1) begin
          expected = pattern[cycle - length][chain] ^ parity[0];
          if (observed[cycle][chain] !== expected) begin
            errors = errors + 1;
            if (first_error < 0)
              first_error = cycle;
          end
        end
        total_length = total_length + length;
        if (errors == 0 && length == netlist_length[chain] && parity[0] == netlist_parity[chain]) begin
          $display("chain %0d: length %0d, %0s, PASS", chain, length, parity ? "inverting" : "non-inverting");
        end else if (errors == 0) begin
          $display("chain %0d: length %0d, %0s, FAIL, the netlist chain has %0d flops, %0s",
                   chain, length, parity ? "inverting" : "non-inverting", netlist_length[chain],
                   netlist_parity[chain] ? "inverting" : "non-inverting");
          failures = failures + 1;
        end else begin
          $display("chain %0d: length %0d, FAIL, %0d of %0d bits wrong, first at cycle %0d",
                   chain, length, errors, CYCLES - length, first_error);
          failures = failures + 1;
        end
      end
    end

    // Every scan flop of the netlist must sit on one of the chains
    $display("scan shift: %0d of %0d scan flops on the chains", total_length, FLOPS);
    if (total_length != FLOPS)
      failures = failures + 1;
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL (%0d)", failures);
    $finish;
  end

endmodule
