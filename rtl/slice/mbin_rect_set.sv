// Box set of one group

module mbin_rect_set #(
  parameter int GROUP_WIDTH = 32,
  parameter int ENTRY_BITS  = $clog2(GROUP_WIDTH)
) (
  input  logic                        clk,
  input  logic                        capture,
  input  logic                        update,
  input  logic                        clear,
  input  logic                        write,
  input  logic [ENTRY_BITS-1:0]       entry,
  input  logic                        rect_valid,
  input  logic [23:0]                 rect,
  output logic [GROUP_WIDTH-1:0]      valid,
  output logic [GROUP_WIDTH*24-1:0]   rects
);

  // Mark entries in use
  always_ff @(posedge clk) begin
    if (update) begin
      for (int i = 0; i < GROUP_WIDTH; i++) begin
        if (write && (entry == ENTRY_BITS'(i))) begin
          valid[i] <= rect_valid;
        end else if (clear) begin
          valid[i] <= 1'b0;
        end
      end
    end
  end

  // Store the box
  // Decode the entry instead of indexing the part-select with it. Yosys turns an
  // indexed write into a select at a negative base, which Verilator reads as zero.
  always_ff @(posedge clk) begin
    if (capture) begin
      for (int i = 0; i < GROUP_WIDTH; i++) begin
        if (entry == ENTRY_BITS'(i)) begin
          rects[i*24 +: 24] <= rect;
        end
      end
    end
  end

endmodule
