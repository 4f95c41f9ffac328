// Tile against box compare

module mbin_transposer #(
  parameter int GROUP_WIDTH = 32
) (
  input  logic                      clk,
  input  logic [GROUP_WIDTH-1:0]    set0_valid,
  input  logic [GROUP_WIDTH*24-1:0] set0_rects,
  input  logic [GROUP_WIDTH-1:0]    set1_valid,
  input  logic [GROUP_WIDTH*24-1:0] set1_rects,
  input  logic [1:0]                slice_parity,
  input  logic                      tile_buffer,
  input  logic [4:0]                tile_x,
  input  logic [4:0]                tile_y,
  output logic [GROUP_WIDTH-1:0]    column
);

  logic [GROUP_WIDTH-1:0]    valid;
  logic [GROUP_WIDTH*24-1:0] rects;
  logic [GROUP_WIDTH-1:0]    hit;
  logic [5:0]                column_x;
  logic [5:0]                row_y;

  assign valid = tile_buffer ? set1_valid : set0_valid;
  assign rects = tile_buffer ? set1_rects : set0_rects;

  // Compare the tile's screen position with every box
  assign column_x = {tile_x, slice_parity[0]};
  assign row_y = {tile_y, slice_parity[1]};

  always_comb begin
    for (int i = 0; i < GROUP_WIDTH; i++) begin
      hit[i] = valid[i]
               && (column_x >= rects[24*i+18 +: 6])
               && (column_x <= rects[24*i+12 +: 6])
               && (row_y >= rects[24*i+6 +: 6])
               && (row_y <= rects[24*i +: 6]);
    end
  end

  always_ff @(posedge clk) begin
    column <= hit;
  end

endmodule
