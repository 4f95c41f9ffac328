// Bin word input and FIFO

module mbin_bin_input (
  input  logic       clk,
  input  logic       reset,
  input  logic [1:0] slice_parity,

  input  logic       bin_valid,
  output logic       bin_ready,
  input  logic [5:0] bin_x_min,
  input  logic [5:0] bin_x_max,
  input  logic [5:0] bin_y_min,
  input  logic [5:0] bin_y_max,
  input  logic       bin_hit,
  input  logic       bin_prim,
  input  logic       bin_close,
  input  logic [5:0] bin_width_m1,
  input  logic [5:0] bin_height_m1,

  output logic       word_pending,
  output logic       head_valid,
  output logic       head_prim,
  output logic       head_close,
  output logic       head_rect_valid,
  output logic [5:0] head_x_min,
  output logic [5:0] head_x_max,
  output logic [5:0] head_y_min,
  output logic [5:0] head_y_max,
  output logic [4:0] head_width_m1,
  output logic [4:0] head_height_m1,
  output logic       head_no_tiles,
  input  logic       pop
);

  localparam int DEPTH = 8;
  localparam int WORD_BITS = 38;

  // Room for the input register and four words in flight
  localparam int READY_LIMIT = DEPTH - 5;

  logic       in_valid;
  logic [5:0] in_x_min;
  logic [5:0] in_x_max;
  logic [5:0] in_y_min;
  logic [5:0] in_y_max;
  logic       in_hit;
  logic       in_prim;
  logic       in_close;
  logic [5:0] in_width_m1;
  logic [5:0] in_height_m1;

  logic [4:0] width_local;
  logic [4:0] height_local;
  logic       no_tiles;

  logic [WORD_BITS-1:0] in_word;
  logic [WORD_BITS-1:0] head_word;
  logic [WORD_BITS-1:0] queue_head;
  logic [3:0]           queue_count;
  logic                 queue_push;
  logic                 queue_pop;
  logic [3:0]           queue_count_next;

  // Register the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_x_min <= bin_x_min;
    in_x_max <= bin_x_max;
    in_y_min <= bin_y_min;
    in_y_max <= bin_y_max;
    in_hit <= bin_hit;
    in_prim <= bin_prim;
    in_close <= bin_close;
    in_width_m1 <= bin_width_m1;
    in_height_m1 <= bin_height_m1;
  end

  // Count local columns and rows less one
  assign width_local = 5'((in_width_m1 - {5'd0, slice_parity[0]}) >> 1);
  assign height_local = 5'((in_height_m1 - {5'd0, slice_parity[1]}) >> 1);
  assign no_tiles = ((in_width_m1 == 6'd0) && slice_parity[0]) || ((in_height_m1 == 6'd0) && slice_parity[1]);

  assign in_word = {
    in_prim,
    in_close,
    in_hit && in_prim,
    in_x_min,
    in_x_max,
    in_y_min,
    in_y_max,
    width_local,
    height_local,
    no_tiles
  };

  // Fall through when the queue is empty
  assign head_valid = in_valid || (queue_count != 4'd0);
  assign head_word = (queue_count != 4'd0) ? queue_head : in_word;
  assign queue_push = in_valid && !((queue_count == 4'd0) && pop);
  assign queue_pop = pop && (queue_count != 4'd0);

  mbin_queue #(
    .WIDTH (WORD_BITS),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (queue_push),
    .push_data (in_word),
    .pop       (queue_pop),
    .head      (queue_head),
    .count     (queue_count)
  );

  assign {
    head_prim,
    head_close,
    head_rect_valid,
    head_x_min,
    head_x_max,
    head_y_min,
    head_y_max,
    head_width_m1,
    head_height_m1,
    head_no_tiles
  } = head_word;

  assign word_pending = head_valid;

  // Register ready from the next fill level
  always_comb begin
    queue_count_next = queue_count;
    if (queue_push && !queue_pop) begin
      queue_count_next = queue_count + 4'd1;
    end else if (queue_pop && !queue_push) begin
      queue_count_next = queue_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bin_ready <= 1'b0;
    end else begin
      bin_ready <= (queue_count_next <= 4'(READY_LIMIT));
    end
  end

endmodule
