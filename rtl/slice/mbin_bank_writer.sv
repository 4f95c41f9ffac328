// Bank writer of one batch buffer

module mbin_bank_writer #(
  parameter int GROUP_WIDTH = 32,
  parameter int LANE_BITS   = $clog2(128 / GROUP_WIDTH)
) (
  input  logic                      clk,
  input  logic                      reset,

  input  logic                      tile_valid,
  input  logic [8:0]                tile_index,
  input  logic [LANE_BITS-1:0]      tile_lane,
  input  logic                      tile_final,
  input  logic                      tile_write,
  input  logic                      tile_half,
  input  logic                      tile_read_lo,
  input  logic                      tile_read_hi,
  input  logic [GROUP_WIDTH-1:0]    column,

  output logic [1:0][1:0]           macro_ce,
  output logic [1:0][1:0]           macro_we,
  output logic [1:0][1:0][7:0]      macro_addr,
  output logic [1:0][63:0]          macro_wdata,
  input  logic [1:0][1:0][63:0]     macro_rdata,

  output logic                      merge_valid,
  output logic                      word_valid,
  output logic [127:0]              word
);

  localparam int LANES = 128 / GROUP_WIDTH;

  logic                 merge_final;
  logic                 merge_write;
  logic                 merge_bank;
  logic                 merge_half;
  logic [7:0]           merge_row;
  logic [LANE_BITS-1:0] merge_lane;
  logic [127:0]         read_word;

  // Register the tile in merge
  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= tile_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_final <= tile_final;
    merge_write <= tile_write;
    merge_bank <= tile_index[0];
    merge_half <= tile_half;
    merge_row <= tile_index[8:1];
    merge_lane <= tile_lane;
  end

  // Select the bank read a cycle ago
  assign read_word = merge_bank ? {macro_rdata[1][1], macro_rdata[1][0]} : {macro_rdata[0][1], macro_rdata[0][0]};

  // Keep lower lanes, place the column, clear upper lanes
  always_comb begin
    for (int g = 0; g < LANES; g++) begin
      word[g*GROUP_WIDTH +: GROUP_WIDTH] = (read_word[g*GROUP_WIDTH +: GROUP_WIDTH] & {GROUP_WIDTH{LANE_BITS'(g) < merge_lane}})
                                           | (column & {GROUP_WIDTH{LANE_BITS'(g) == merge_lane}});
    end
  end

  assign macro_wdata[0] = word[63:0];
  assign macro_wdata[1] = word[127:64];

  // Read at the tile stage, write back at the merge stage
  for (genvar n = 0; n < 2; n++) begin : gen_bank
    for (genvar h = 0; h < 2; h++) begin : gen_half
      assign macro_we[n][h] = merge_valid && merge_write && (merge_bank == n[0]) && (merge_half == h[0]);
      assign macro_ce[n][h] = macro_we[n][h] || (tile_valid && (tile_index[0] == n[0]) && (h[0] ? tile_read_hi : tile_read_lo));
      assign macro_addr[n][h] = macro_we[n][h] ? merge_row : tile_index[8:1];
    end
  end

  assign word_valid = merge_valid && merge_final;

endmodule
