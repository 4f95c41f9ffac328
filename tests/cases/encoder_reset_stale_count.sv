// Run encoder whose count flag holds through reset

module mbin_run_encoder (
  input  logic         clk,
  input  logic         reset,

  input  logic         word_valid,
  input  logic [127:0] word,

  output logic         length_valid,
  output logic [3:0]   length_units,

  output logic         record_valid,
  output logic         record_drop,
  output logic [3:0]   record_units,
  output logic [127:0] record,

  output logic         busy
);

  localparam int RUNS = 7;
  localparam int CHUNKS = 16;

  logic         word_stage_valid;
  logic [127:0] word_stage;

  logic         count_valid;
  logic [127:0] count_word;
  logic [63:0]  count_starts;
  logic [63:0]  count_ends;

  logic         select_valid;
  logic [3:0]   select_units;
  logic [127:0] select_word;
  logic [RUNS-1:0][3:0] select_start_chunk;
  logic [RUNS-1:0][1:0] select_start_rank;
  logic [RUNS-1:0][3:0] select_end_chunk;
  logic [RUNS-1:0][1:0] select_end_rank;
  logic [RUNS-1:0][7:0] select_start_byte;
  logic [RUNS-1:0][7:0] select_end_byte;

  logic [127:0] word_starts;
  logic [127:0] word_ends;
  logic [63:0]  chunk_starts;
  logic [63:0]  chunk_ends;

  logic [63:0]  start_sums;
  logic [63:0]  end_sums;
  logic [RUNS-1:0][3:0] start_chunk;
  logic [RUNS-1:0][1:0] start_rank;
  logic [RUNS-1:0][3:0] end_chunk;
  logic [RUNS-1:0][1:0] end_rank;
  logic [RUNS-1:0][7:0] start_byte;
  logic [RUNS-1:0][7:0] end_byte;
  logic [127:0] count_word_starts;
  logic [127:0] count_word_ends;

  logic [RUNS-1:0][15:0] units;

  // Add two counts, holding at eight
  function automatic logic [3:0] add_saturated(input logic [3:0] left, input logic [3:0] right);
    logic [4:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    if (sum > 5'd8) begin
      sum = 5'd8;
    end
    return sum[3:0];
  endfunction

  // Count set bits of a chunk, at most four for run edges
  function automatic logic [2:0] count_chunk(input logic [7:0] bits);
    logic [2:0] total;
    total = '0;
    for (int j = 0; j < 8; j++) begin
      total = total + 3'(bits[j]);
    end
    return total;
  endfunction

  // Run levels of the inclusive chunk prefix sum
  function automatic logic [63:0] prefix_levels(input logic [63:0] sums_in, input int first_level, input int levels);
    logic [CHUNKS-1:0][3:0] sums;
    logic [CHUNKS-1:0][3:0] next_sums;
    sums = sums_in;
    for (int level = first_level; level < first_level + levels; level++) begin
      for (int m = 0; m < CHUNKS; m++) begin
        if (((m >> level) & 1) == 1) begin
          next_sums[m] = add_saturated(sums[m], sums[((m >> level) << level) - 1]);
        end else begin
          next_sums[m] = sums[m];
        end
      end
      sums = next_sums;
    end
    return sums;
  endfunction

  // Find the bit of a given rank in a chunk
  function automatic logic [2:0] rank_position(input logic [7:0] bits, input logic [1:0] rank);
    logic [2:0] seen;
    logic [2:0] position;
    seen = '0;
    position = '0;
    for (int j = 0; j < 8; j++) begin
      if (bits[j] && (seen == {1'b0, rank})) begin
        position = 3'(j);
      end
      seen = seen + 3'(bits[j]);
    end
    return position;
  endfunction

  // Register the merged word
  always_ff @(posedge clk) begin
    if (reset) begin
      word_stage_valid <= 1'b0;
    end else begin
      word_stage_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_stage <= word;
  end

  // Mark run starts and ends, count them by chunk and sum over blocks of eight
  assign word_starts = word_stage & ~{word_stage[126:0], 1'b0};
  assign word_ends = word_stage & ~{1'b0, word_stage[127:1]};

  always_comb begin
    logic [63:0] start_counts;
    logic [63:0] end_counts;
    for (int m = 0; m < CHUNKS; m++) begin
      start_counts[4*m +: 4] = {1'b0, count_chunk(word_starts[8*m +: 8])};
      end_counts[4*m +: 4] = {1'b0, count_chunk(word_ends[8*m +: 8])};
    end
    chunk_starts = prefix_levels(start_counts, 0, 3);
    chunk_ends = prefix_levels(end_counts, 0, 3);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid <= count_valid;
    end else begin
      count_valid <= word_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_word <= word_stage;
    count_starts <= chunk_starts;
    count_ends <= chunk_ends;
  end

  // Send the length: no run, one unit a run up to seven, else dense
  assign start_sums = prefix_levels(count_starts, 3, 1);
  assign end_sums = prefix_levels(count_ends, 3, 1);
  assign length_valid = count_valid;
  assign length_units = start_sums[63:60];

  // Locate the chunk, rank and byte of the first seven starts and ends
  assign count_word_starts = count_word & ~{count_word[126:0], 1'b0};
  assign count_word_ends = count_word & ~{1'b0, count_word[127:1]};

  always_comb begin
    for (int i = 0; i < RUNS; i++) begin
      start_chunk[i] = '0;
      start_rank[i] = '0;
      start_byte[i] = '0;
      end_chunk[i] = '0;
      end_rank[i] = '0;
      end_byte[i] = '0;
      for (int m = 0; m < CHUNKS; m++) begin
        logic [3:0] start_below;
        logic [3:0] end_below;
        start_below = (m == 0) ? 4'd0 : start_sums[4*(m-1) +: 4];
        end_below = (m == 0) ? 4'd0 : end_sums[4*(m-1) +: 4];
        if ((start_below <= 4'(i)) && (start_sums[4*m +: 4] > 4'(i))) begin
          start_chunk[i] = start_chunk[i] | 4'(m);
          start_rank[i] = start_rank[i] | 2'(4'(i) - start_below);
          start_byte[i] = start_byte[i] | count_word_starts[8*m +: 8];
        end
        if ((end_below <= 4'(i)) && (end_sums[4*m +: 4] > 4'(i))) begin
          end_chunk[i] = end_chunk[i] | 4'(m);
          end_rank[i] = end_rank[i] | 2'(4'(i) - end_below);
          end_byte[i] = end_byte[i] | count_word_ends[8*m +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_units <= length_units;
    select_word <= count_word;
    select_start_chunk <= start_chunk;
    select_start_rank <= start_rank;
    select_end_chunk <= end_chunk;
    select_end_rank <= end_rank;
    select_start_byte <= start_byte;
    select_end_byte <= end_byte;
  end

  // Build start and length pairs
  always_comb begin
    for (int i = 0; i < RUNS; i++) begin
      logic [6:0] first_bit;
      logic [6:0] last_bit;
      logic [7:0] run_length;
      first_bit = {select_start_chunk[i], rank_position(select_start_byte[i], select_start_rank[i])};
      last_bit = {select_end_chunk[i], rank_position(select_end_byte[i], select_end_rank[i])};
      run_length = {1'b0, last_bit} - {1'b0, first_bit} + 8'd1;
      if (4'(i) < select_units) begin
        units[i] = {run_length, 1'b0, first_bit};
      end else begin
        units[i] = '0;
      end
    end
  end

  // Push the record, dense when eight units
  assign record_valid = select_valid && (select_units != 4'd0);
  assign record_drop = select_valid && (select_units == 4'd0);
  assign record_units = select_units;
  assign record = (select_units == 4'd8) ? select_word : {16'd0, units};

  assign busy = word_stage_valid || count_valid || select_valid;

endmodule
