// Length and record output buffers

module mbin_flush_output (
  input  logic         clk,
  input  logic         reset,

  input  logic         length_valid,
  input  logic [3:0]   length_units,

  input  logic         record_valid,
  input  logic [3:0]   record_units,
  input  logic [127:0] record,

  output logic         len_valid,
  input  logic         len_ready,
  output logic [3:0]   len_units,

  output logic         flush_valid,
  input  logic         flush_ready,
  output logic [63:0]  flush_data,
  output logic [2:0]   flush_units,
  output logic         flush_last,

  output logic         length_done,
  output logic         record_done,
  output logic         busy
);

  localparam int DEPTH = 8;

  logic         len_free;
  logic         length_bypass;
  logic         length_push;
  logic         length_pop;
  logic [3:0]   length_head;
  logic [3:0]   length_count;

  logic         flush_free;
  logic         record_pop;
  logic [131:0] record_head;
  logic [3:0]   record_count;
  logic [3:0]   head_units;
  logic         head_long;
  logic         second_half;

  // Queue lengths behind the output register
  assign len_free = !len_valid || len_ready;
  assign length_bypass = length_valid && len_free && (length_count == 4'd0);
  assign length_push = length_valid && !length_bypass;
  assign length_pop = len_free && (length_count != 4'd0);

  mbin_queue #(
    .WIDTH (4),
    .DEPTH (DEPTH)
  ) u_length_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (length_push),
    .push_data (length_units),
    .pop       (length_pop),
    .head      (length_head),
    .count     (length_count)
  );

  // Load the length pins, straight from the count stage when the queue is empty
  always_ff @(posedge clk) begin
    if (reset) begin
      len_valid <= 1'b0;
      len_units <= '0;
    end else if (len_free) begin
      if (length_count != 4'd0) begin
        len_valid <= 1'b1;
        len_units <= length_head;
      end else if (length_valid) begin
        len_valid <= 1'b1;
        len_units <= length_units;
      end else begin
        len_valid <= 1'b0;
      end
    end
  end

  // Queue records behind the data pins
  mbin_queue #(
    .WIDTH (132),
    .DEPTH (DEPTH)
  ) u_record_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (record_valid),
    .push_data ({record_units, record}),
    .pop       (record_pop),
    .head      (record_head),
    .count     (record_count)
  );

  // Send up to four units, then the rest of a longer record
  assign flush_free = !flush_valid || flush_ready;
  assign head_units = record_head[131:128];
  assign head_long = (head_units > 4'd4);
  assign record_pop = flush_free && (record_count != 4'd0) && (second_half || !head_long);

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_valid <= 1'b0;
      flush_units <= '0;
      flush_last <= 1'b0;
      second_half <= 1'b0;
    end else if (flush_free) begin
      flush_valid <= (record_count != 4'd0);
      if (record_count != 4'd0) begin
        second_half <= !second_half && head_long;
        flush_last <= second_half || !head_long;
        if (second_half) begin
          flush_units <= 3'(head_units - 4'd4);
        end else if (head_long) begin
          flush_units <= 3'd4;
        end else begin
          flush_units <= head_units[2:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush_free && (record_count != 4'd0)) begin
      flush_data <= second_half ? record_head[127:64] : record_head[63:0];
    end
  end

  assign length_done = len_valid && len_ready;
  assign record_done = flush_valid && flush_ready && flush_last;
  assign busy = len_valid || (length_count != 4'd0) || flush_valid || (record_count != 4'd0);

endmodule
