// Data beat staging buffer

module mbin_staging #(
  parameter int FIFO_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,

  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_pop
);

  localparam int PTR_BITS = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam logic [COUNT_BITS-1:0] FIFO_FULL = COUNT_BITS'(FIFO_DEPTH);
  localparam logic [PTR_BITS-1:0] FIFO_LAST = PTR_BITS'(FIFO_DEPTH - 1);

  // Output FIFO in flops
  logic [127:0]          fifo_entry [FIFO_DEPTH];
  logic [PTR_BITS-1:0]   fifo_read;
  // Read pointer copies, one for each 32 bits of the output
  // A single pointer drove the 128-bit output select through seven buffers behind axi_wready and left the top of
  // release 1.0.1 0.5 ps of setup (runs/top_margin.rst). Synthesis keeps the copies apart.
  (* keep *) logic [3:0][PTR_BITS-1:0] fifo_select;
  logic [PTR_BITS-1:0]   fifo_write;
  logic [PTR_BITS-1:0]   fifo_write_second;
  logic [COUNT_BITS-1:0] fifo_count;
  logic [COUNT_BITS-1:0] fifo_reserved;

  // Overflow ring in the macros
  logic [7:0]   ring_read;
  logic [7:0]   ring_write;
  logic [8:0]   ring_count;
  logic         read_landing;
  logic         ring_read_now;
  logic         ring_write_now;
  logic         bypass_ok;
  logic         write_ok;
  logic         bypass;
  logic         macro_ce;
  logic [7:0]   macro_addr;
  logic [127:0] macro_rdata;

  // Every beat goes to the flop FIFO while the macros are empty. A macro
  // read blocks the input for that cycle, because a single-port macro
  // can't be written in the same cycle.
  assign fifo_reserved = fifo_count + COUNT_BITS'(read_landing);
  assign ring_read_now = (ring_count != 9'd0) && (fifo_reserved < FIFO_FULL);
  assign bypass_ok = (ring_count == 9'd0) && (fifo_reserved < FIFO_FULL);
  assign write_ok = !bypass_ok && !ring_read_now && (ring_count != 9'd256);
  assign in_ready = bypass_ok || write_ok;
  assign bypass = in_valid && bypass_ok;
  assign ring_write_now = in_valid && write_ok;

  assign macro_ce = ring_read_now || ring_write_now;
  assign macro_addr = ring_read_now ? ring_read : ring_write;

  mbin_sram_256x64 u_staging_lo (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (ring_write_now),
    .addr  (macro_addr),
    .wdata (in_data[63:0]),
    .rdata (macro_rdata[63:0])
  );

  mbin_sram_256x64 u_staging_hi (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (ring_write_now),
    .addr  (macro_addr),
    .wdata (in_data[127:64]),
    .rdata (macro_rdata[127:64])
  );

  // Pointers
  function automatic logic [PTR_BITS-1:0] next_ptr(input logic [PTR_BITS-1:0] ptr);
    return (ptr == FIFO_LAST) ? '0 : ptr + PTR_BITS'(1);
  endfunction

  assign fifo_write_second = read_landing ? next_ptr(fifo_write) : fifo_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_read <= 8'd0;
      ring_write <= 8'd0;
      ring_count <= 9'd0;
      read_landing <= 1'b0;
      fifo_read <= '0;
      fifo_select <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      read_landing <= ring_read_now;
      if (ring_read_now) begin
        ring_read <= ring_read + 8'd1;
      end
      if (ring_write_now) begin
        ring_write <= ring_write + 8'd1;
      end
      ring_count <= ring_count + {8'd0, ring_write_now} - {8'd0, ring_read_now};
      if (out_pop) begin
        fifo_read <= next_ptr(fifo_read);
        fifo_select <= {4{next_ptr(fifo_read)}};
      end
      if (read_landing && bypass) begin
        fifo_write <= next_ptr(fifo_write_second);
      end else if (read_landing || bypass) begin
        fifo_write <= next_ptr(fifo_write);
      end
      fifo_count <= fifo_count + COUNT_BITS'(read_landing) + COUNT_BITS'(bypass) - COUNT_BITS'(out_pop);
    end
  end

  // Landing read data goes ahead of a bypassed beat in the same cycle
  always_ff @(posedge clk) begin
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      if (read_landing && (PTR_BITS'(e) == fifo_write)) begin
        fifo_entry[e] <= macro_rdata;
      end else if (bypass && (PTR_BITS'(e) == fifo_write_second)) begin
        fifo_entry[e] <= in_data;
      end
    end
  end

  assign out_valid = (fifo_count != '0);
  for (genvar q = 0; q < 4; q++) begin : g_out_quarter
    assign out_data[32*q +: 32] = fifo_entry[fifo_select[q]][32*q +: 32];
  end

endmodule
