// Flush merger whose second order register misses the cycle's pushes

module mbin_merge (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   len_valid,
  input  logic [3:0]   len_units [4],
  output logic [3:0]   len_ready,

  input  logic [3:0]   flush_valid,
  input  logic [63:0]  flush_data [4],
  input  logic [2:0]   flush_units [4],
  input  logic [3:0]   flush_last,
  output logic [3:0]   flush_ready,

  input  logic         merge_valid,
  input  logic [5:0]   merge_width_m1,
  input  logic [5:0]   merge_height_m1,
  output logic         merge_end,
  output logic [14:0]  merge_units,
  output logic         walk_valid,

  output logic         table_valid,
  output logic [127:0] table_data,
  input  logic         table_ready,

  output logic         data_valid,
  output logic [127:0] data_data,
  input  logic         data_ready
);

  // Receive FIFOs
  logic [3:0]  len_head_valid;
  logic [3:0]  len_head [4];
  // The length walk takes one length a slice per cycle
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]  len_second_valid;
  logic [3:0]  len_second [4];
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]  len_pop [4];
  logic [3:0]  data_head_valid;
  logic [67:0] data_head [4];
  logic [3:0]  data_second_valid;
  logic [67:0] data_second [4];
  logic [1:0]  data_pop [4];

  for (genvar i = 0; i < 4; i++) begin : g_receive
    mbin_rx_fifo #(
      .WIDTH (4)
    ) u_len_fifo (
      .clk          (clk),
      .rst_n        (rst_n),
      .in_valid     (len_valid[i]),
      .in_data      (len_units[i]),
      .in_ready     (len_ready[i]),
      .head_valid   (len_head_valid[i]),
      .head_data    (len_head[i]),
      .second_valid (len_second_valid[i]),
      .second_data  (len_second[i]),
      .pop_count    (len_pop[i])
    );

    mbin_rx_fifo #(
      .WIDTH (68),
      .HELD  (4)
    ) u_data_fifo (
      .clk          (clk),
      .rst_n        (rst_n),
      .in_valid     (flush_valid[i]),
      .in_data      ({flush_last[i], flush_units[i], flush_data[i]}),
      .in_ready     (flush_ready[i]),
      .head_valid   (data_head_valid[i]),
      .head_data    (data_head[i]),
      .second_valid (data_second_valid[i]),
      .second_data  (data_second[i]),
      .pop_count    (data_pop[i])
    );
  end

  // Batch state
  logic        active;
  logic        start;
  logic [5:0]  x;
  logic [5:0]  y;
  logic        walk_done;
  logic [14:0] offset;
  logic [14:0] units_in;

  // Length walk over one pair of tiles in the row
  logic [1:0]  slice_a;
  logic [1:0]  slice_b;
  logic        pair;
  logic        row_end;
  logic [3:0]  len_a;
  logic [3:0]  len_b;
  logic        order_room;
  logic        table_room;
  logic        walk_go;
  logic [14:0] entry_a;
  logic [14:0] entry_b;

  // Batch size, taken at start
  // The batch context's size of the merging slot is written only when the slot opens, and the slot stays allocated
  // until its merge has ended, so the copy equals it while the merge is active. Selected by the context's merge
  // slot, it started the length walk's worst paths (-0.4 ps at SS after the clock tree, runs/top_margin.rst, run I).
  logic [5:0] width_m1;
  logic [5:0] height_m1;

  always_ff @(posedge clk) begin
    if (start) begin
      width_m1 <= merge_width_m1;
      height_m1 <= merge_height_m1;
    end
  end

  assign start = !active && merge_valid;
  assign slice_a = {y[0], 1'b0};
  assign slice_b = {y[0], 1'b1};
  assign pair = (x != width_m1);
  assign row_end = ({1'b0, x} + 7'd2) > {1'b0, width_m1};
  assign len_a = len_head[slice_a];
  assign len_b = pair ? len_head[slice_b] : 4'd0;
  assign walk_go = active && !walk_done && len_head_valid[slice_a] && (!pair || len_head_valid[slice_b]) && order_room && table_room;
  assign entry_a = offset + {11'd0, len_a};
  assign entry_b = entry_a + {11'd0, len_b};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      len_pop[i] = {1'b0, walk_go && ((i == int'(slice_a)) || (pair && (i == int'(slice_b))))};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      walk_done <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      walk_done <= 1'b0;
    end else if (merge_end) begin
      active <= 1'b0;
    end else if (walk_go && row_end && (y == height_m1)) begin
      walk_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      x <= 6'd0;
      y <= 6'd0;
      offset <= 15'd0;
    end else if (walk_go) begin
      offset <= entry_b;
      if (row_end) begin
        x <= 6'd0;
        y <= y + 6'd1;
      end else begin
        x <= x + 6'd2;
      end
    end
  end

  // Table entry ring, sixteen entries, emitted by halves
  logic [15:0] table_slot [16];
  logic [3:0]  table_write;
  logic [4:0]  table_fill;
  logic        table_half;
  logic        table_fire;
  logic [4:0]  table_taken;
  logic [4:0]  table_added;

  assign table_valid = active && ((table_fill >= 5'd8) || (walk_done && (table_fill != 5'd0)));
  assign table_fire = table_valid && table_ready;
  assign table_taken = table_fire ? ((table_fill >= 5'd8) ? 5'd8 : table_fill) : 5'd0;
  assign table_added = walk_go ? (pair ? 5'd2 : 5'd1) : 5'd0;
  assign table_room = (table_fill <= 5'd14) || table_fire;

  for (genvar i = 0; i < 8; i++) begin : g_table_beat
    assign table_data[16*i +: 16] = table_half ? table_slot[i + 8] : table_slot[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_fill <= 5'd0;
    end else if (start) begin
      table_fill <= 5'd1;
    end else begin
      table_fill <= table_fill + table_added - table_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      table_write <= 4'd1;
      table_half <= 1'b0;
    end else begin
      table_write <= table_write + table_added[3:0];
      if (table_fire) begin
        table_half <= !table_half;
      end
    end
  end

  // Entry 0 is the zero left by the clear at start
  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (walk_go && (4'(s) == table_write)) begin
        table_slot[s] <= {1'b0, entry_a};
      end else if (walk_go && pair && (4'(s) == table_write + 4'd1)) begin
        table_slot[s] <= {1'b0, entry_b};
      end else if (start || (table_fire && ((s >= 8) == table_half))) begin
        table_slot[s] <= 16'd0;
      end
    end
  end

  // Record order queue, one slice index per tile with a record
  logic [1:0] order_slot [16];
  logic [3:0] order_read;
  logic [3:0] order_write;
  logic [4:0] order_count;
  logic       push_a;
  logic       push_b;
  logic [1:0] order_push;
  logic [1:0] order_pop;
  logic [1:0] order_head;
  logic [1:0] order_second;

  assign order_room = (order_count <= 5'd14);
  assign push_a = walk_go && (len_a != 4'd0);
  assign push_b = walk_go && (len_b != 4'd0);
  assign order_push = {1'b0, push_a} + {1'b0, push_b};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_read <= 4'd0;
      order_write <= 4'd0;
      order_count <= 5'd0;
    end else begin
      order_read <= order_read + {2'd0, order_pop};
      order_write <= order_write + {2'd0, order_push};
      order_count <= order_count + {3'd0, order_push} - {3'd0, order_pop};
    end
  end

  // Head and second slot in registers of their own
  // order_head and order_second are always order_slot[order_read] and
  // order_slot[order_read + 1]. Read through the 16-way select from
  // order_read, they started every path of the record take: -9.7 ps at SS
  // after global route on 154 unit ring endpoints (runs/top_margin.rst,
  // run H). Each is now loaded with the slot that the pop moves it to, taken
  // from the four slots at the read pointer after this cycle's pushes, so
  // that only the pop, which comes last, selects among them.
  logic [1:0] order_ahead [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if ((push_a || push_b) && (order_read + 4'(k) == order_write)) begin
        order_ahead[k] = push_a ? slice_a : slice_b;
      end else if (push_a && push_b && (order_read + 4'(k) == order_write + 4'd1)) begin
        order_ahead[k] = slice_b;
      end else begin
        order_ahead[k] = order_slot[order_read + 4'(k)];
      end
    end
  end

  always_ff @(posedge clk) begin
    order_head <= order_ahead[order_pop];
    order_second <= order_slot[order_read + 4'(order_pop) + 4'd1];
  end

  // Check the head registers against the queue, once reset has acted and the slots hold what was pushed
  logic order_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_reset_seen <= 1'b1;
    end
    if (order_reset_seen && rst_n && (order_count != 5'd0)) begin
      assert (order_head == order_slot[order_read]);
    end
    if (order_reset_seen && rst_n && (order_count > 5'd1)) begin
      assert (order_second == order_slot[order_read + 4'd1]);
    end
    if (order_reset_seen && rst_n && active) begin
      assert ((width_m1 == merge_width_m1) && (height_m1 == merge_height_m1));
    end
  end

  always_ff @(posedge clk) begin
    if (push_a) begin
      order_slot[order_write] <= slice_a;
    end else if (push_b) begin
      order_slot[order_write] <= slice_b;
    end
    if (push_a && push_b) begin
      order_slot[order_write + 4'd1] <= slice_b;
    end
  end

  // Take up to two record transfers in order
  logic        head_ok;
  logic        second_ok;
  logic [67:0] take1_word;
  logic        take1_valid;
  logic        take1_last;
  logic [2:0]  take1_units;
  logic        second_same;
  logic        second_other;
  logic [67:0] take2_word;
  logic        take2_valid;
  logic [2:0]  take2_units;
  logic [1:0]  take2_slice;
  logic        data_room;
  logic        take1;
  logic        take2;
  logic [3:0]  units_taken;

  assign head_ok = (order_count != 5'd0);
  assign second_ok = (order_count > 5'd1);
  assign take1_word = data_head[order_head];
  assign take1_valid = head_ok && data_head_valid[order_head];
  assign take1_last = take1_word[67];
  assign take1_units = take1_word[66:64];
  assign second_same = !take1_last || (second_ok && (order_second == order_head));
  assign second_other = take1_last && second_ok && (order_second != order_head);
  assign take2_slice = second_same ? order_head : order_second;
  assign take2_word = second_same ? data_second[order_head] : data_head[order_second];
  assign take2_valid = second_same ? data_second_valid[order_head] : (second_other && data_head_valid[order_second]);
  assign take2_units = take2_word[66:64];

  assign take1 = active && take1_valid && data_room;
  assign take2 = take1 && take2_valid;
  assign units_taken = (take1 ? {1'b0, take1_units} : 4'd0) + (take2 ? {1'b0, take2_units} : 4'd0);
  assign order_pop = {1'b0, take1 && take1_last} + {1'b0, take2 && take2_word[67]};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      data_pop[i] = {1'b0, take1 && (i == int'(order_head))} + {1'b0, take2 && (i == int'(take2_slice))};
    end
  end

  // Unit ring, sixteen units, emitted by halves
  logic [15:0] data_slot [16];
  logic [3:0]  data_write;
  logic [4:0]  data_fill;
  logic        data_half;
  logic        data_final;
  logic        data_fire;
  logic [4:0]  data_taken;
  logic [4:0]  data_left;

  assign data_final = walk_done && (units_in == offset);
  assign data_valid = active && ((data_fill >= 5'd8) || (data_final && (data_fill != 5'd0)));
  assign data_fire = data_valid && data_ready;
  assign data_taken = data_fire ? ((data_fill >= 5'd8) ? 5'd8 : data_fill) : 5'd0;
  assign data_left = data_fill - data_taken;
  assign data_room = (data_left <= 5'd8);

  for (genvar i = 0; i < 8; i++) begin : g_data_beat
    assign data_data[16*i +: 16] = data_half ? data_slot[i + 8] : data_slot[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_fill <= 5'd0;
    end else if (start) begin
      data_fill <= 5'd0;
    end else begin
      data_fill <= data_left + {1'b0, units_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      data_write <= 4'd0;
      data_half <= 1'b0;
      units_in <= 15'd0;
    end else begin
      data_write <= data_write + units_taken;
      units_in <= units_in + {11'd0, units_taken};
      if (data_fire) begin
        data_half <= !data_half;
      end
    end
  end

  // Place each taken unit at its ring slot
  logic [3:0] first_offset [16];
  logic [3:0] second_offset [16];

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      first_offset[s] = 4'(s) - data_write;
      second_offset[s] = first_offset[s] - {1'b0, take1_units};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (take1 && (first_offset[s] < {1'b0, take1_units})) begin
        data_slot[s] <= take1_word[16*first_offset[s][1:0] +: 16];
      end else if (take2 && (second_offset[s] < {1'b0, take2_units})) begin
        data_slot[s] <= take2_word[16*second_offset[s][1:0] +: 16];
      end else if (start || (data_fire && ((s >= 8) == data_half))) begin
        data_slot[s] <= 16'd0;
      end
    end
  end

  // Batch end once every entry and unit has left
  assign merge_end = active && data_final && (table_fill == 5'd0) && (data_fill == 5'd0);
  assign merge_units = offset;
  assign walk_valid = active;

endmodule
