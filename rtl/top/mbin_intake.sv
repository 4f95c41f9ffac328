// Primitive intake and broadcast

module mbin_intake (
  input  logic        clk,
  input  logic        data_clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,

  input  logic        prim_valid,
  input  logic [63:0] prim_data,
  output logic        prim_ready,

  input  logic        cfg_enable,
  input  logic [5:0]  cfg_width_m1,
  input  logic [5:0]  cfg_height_m1,
  input  logic [3:0]  cfg_awcache,
  input  logic [2:0]  cfg_awprot,

  input  logic        entry_ready,
  input  logic        slot_free,
  output logic        open_event,
  output logic        close_event,
  output logic [5:0]  open_width_m1,
  output logic [5:0]  open_height_m1,
  output logic [3:0]  open_awcache,
  output logic [2:0]  open_awprot,
  output logic        open_flag,

  input  logic [3:0]  bin_ready,
  output logic [3:0]  bin_valid,
  output logic [38:0] bin_word [4],

  output logic        slice_wake,
  output logic        data_wake
);

  // Copy the batch settings next to the intake
  // The copies trail a register write by one cycle, which is still well
  // before csr_ack rises, so the long path from the register block gets a
  // whole cycle.
  logic       enable_copy;
  logic [5:0] width_copy;
  logic [5:0] height_copy;
  logic [3:0] awcache_copy;
  logic [2:0] awprot_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_copy <= 1'b0;
      width_copy <= 6'h3F;
      height_copy <= 6'h1F;
      awcache_copy <= 4'h2;
      awprot_copy <= 3'h0;
    end else begin
      enable_copy <= cfg_enable;
      width_copy <= cfg_width_m1;
      height_copy <= cfg_height_m1;
      awcache_copy <= cfg_awcache;
      awprot_copy <= cfg_awprot;
    end
  end

  // Pin register
  logic        ready_held;
  logic        accept;
  logic        pin_valid;
  logic [63:0] pin_word;

  assign accept = prim_valid && ready_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= accept;
    end
  end

  // Load the word whenever ready, so that prim_valid drives no enables
  always_ff @(posedge clk) begin
    if (ready_held) begin
      pin_word <= prim_data;
    end
  end

  // Word fields
  logic signed [15:0] x_min;
  logic signed [15:0] x_max;
  logic signed [14:0] y_min;
  logic signed [14:0] y_max;
  logic               has_prim;
  logic               close_flag;

  assign x_min = pin_word[15:0];
  assign x_max = pin_word[31:16];
  assign y_min = pin_word[46:32];
  assign y_max = pin_word[61:47];
  assign has_prim = pin_word[62];
  assign close_flag = pin_word[63];

  // Open and close in the cycle after the word is taken
  // A batch opens with the word that the port took, so the open is never
  // held here: prim_ready has already made sure that it may happen.
  (* keep *) logic batch_open;
  logic       take;
  logic       opening;
  logic       open_fire;
  logic       close_fire;
  logic [6:0] prim_count;
  logic [6:0] count_base;
  logic       word_close;
  logic       open_next;

  assign take = pin_valid && (has_prim || close_flag);
  assign opening = !batch_open;
  assign count_base = opening ? 7'd0 : prim_count;
  assign word_close = close_flag || (has_prim && (count_base == 7'd127));
  assign open_fire = take && opening;
  assign close_fire = take && word_close;
  assign open_next = take ? !word_close : batch_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_open <= 1'b0;
      prim_count <= 7'd0;
    end else if (take) begin
      batch_open <= !word_close;
      if (word_close) begin
        prim_count <= 7'd0;
      end else begin
        prim_count <= count_base + {6'd0, has_prim};
      end
    end
  end

  // Batch screen size
  (* keep *) logic [5:0] batch_width_m1;
  (* keep *) logic [5:0] batch_height_m1;
  logic [5:0] width_m1;
  logic [5:0] height_m1;

  assign width_m1 = opening ? width_copy : batch_width_m1;
  assign height_m1 = opening ? height_copy : batch_height_m1;

  always_ff @(posedge data_clk) begin
    if (open_fire) begin
      batch_width_m1 <= width_copy;
      batch_height_m1 <= height_copy;
    end
  end

  // Send the open and close to the east strip from registers
  // The batch context and the batch table take them a cycle later, through a register of their own, so that nothing
  // but repeaters lies between the strips. The batch's settings go in registers of their own, apart from the ones
  // that the clipping reads, so that their loads in the east don't draw those away from the intake.
  (* keep *) logic [5:0] event_width_m1;
  (* keep *) logic [5:0] event_height_m1;
  (* keep *) logic       event_open_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_event <= 1'b0;
      close_event <= 1'b0;
      event_open_flag <= 1'b0;
    end else begin
      open_event <= open_fire;
      close_event <= close_fire;
      event_open_flag <= open_next;
    end
  end

  always_ff @(posedge data_clk) begin
    if (open_fire) begin
      event_width_m1 <= width_copy;
      event_height_m1 <= height_copy;
      open_awcache <= awcache_copy;
      open_awprot <= awprot_copy;
    end
  end

  assign open_width_m1 = event_width_m1;
  assign open_height_m1 = event_height_m1;
  assign open_flag = event_open_flag;

  // Clip the box to the screen
  logic       x_right_off;
  logic       x_left_off;
  logic       x_empty;
  logic       x_max_over;
  logic [5:0] x_min_clip;
  logic [5:0] x_max_clip;
  logic       y_bottom_off;
  logic       y_top_off;
  logic       y_empty;
  logic       y_max_over;
  logic [5:0] y_min_clip;
  logic [5:0] y_max_clip;
  logic       hit;

  assign x_right_off = !x_min[15] && ((x_min[14:6] != 9'd0) || (x_min[5:0] > width_m1));
  assign x_left_off = x_max[15];
  assign x_empty = (x_min > x_max);
  assign x_max_over = !x_max[15] && ((x_max[14:6] != 9'd0) || (x_max[5:0] > width_m1));
  assign x_min_clip = x_min[15] ? 6'd0 : x_min[5:0];
  assign x_max_clip = x_max_over ? width_m1 : x_max[5:0];

  assign y_bottom_off = !y_min[14] && ((y_min[13:6] != 8'd0) || (y_min[5:0] > height_m1));
  assign y_top_off = y_max[14];
  assign y_empty = (y_min > y_max);
  assign y_max_over = !y_max[14] && ((y_max[13:6] != 8'd0) || (y_max[5:0] > height_m1));
  assign y_min_clip = y_min[14] ? 6'd0 : y_min[5:0];
  assign y_max_clip = y_max_over ? height_m1 : y_max[5:0];

  assign hit = has_prim && !(x_right_off || x_left_off || x_empty || y_bottom_off || y_top_off || y_empty);

  // Word queue, three entries
  // A word goes straight to the broadcast when the queue is empty and every
  // slice has room, which saves a cycle of flush latency.
  localparam int QUEUE_DEPTH = 3;

  logic [38:0] pin_bin_word;
  logic [38:0] queue_entry [QUEUE_DEPTH];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic        queue_empty;
  logic        queue_push;
  logic        queue_pop;
  logic [3:0]  slice_ready;
  logic        bypass;
  logic        launch;

  assign pin_bin_word = {x_min_clip, x_max_clip, y_min_clip, y_max_clip, hit, has_prim, word_close, width_m1, height_m1};
  assign queue_empty = (queue_count == 2'd0);
  assign queue_pop = !queue_empty && (&slice_ready);
  assign bypass = take && queue_empty && (&slice_ready);
  assign queue_push = take && !bypass;
  assign launch = queue_pop || bypass;
  assign queue_count_next = queue_count + {1'b0, queue_push} - {1'b0, queue_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (queue_pop) begin
        queue_read <= (queue_read == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
      end
      if (queue_push) begin
        queue_write <= (queue_write == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
      end
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge data_clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= pin_bin_word;
    end
  end

  // Take the batch table's flag and the freed context slots from the east strip
  logic entry_seen;
  logic slot_freed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_seen <= 1'b0;
      slot_freed <= 1'b0;
    end else begin
      entry_seen <= entry_ready;
      slot_freed <= slot_free;
    end
  end

  // Count the free context slots
  // A slot is taken here when its batch opens and given back once the east strip has seen the batch complete, so
  // the count never shows more slots than the batch context has free.
  localparam logic [1:0] CONTEXT_SLOTS = 2'd2;

  logic [1:0] context_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_credits <= CONTEXT_SLOTS;
    end else begin
      context_credits <= context_credits - {1'b0, open_fire} + {1'b0, slot_freed};
    end
  end

  // Wait out the round trip of an open
  // The table's flag shows the entry after this open only four cycles later: the open's two registers, the table's
  // flag and its copy here. Until then the copy still shows the entry that the open took.
  localparam logic [1:0] OPEN_ROUND_TRIP = 2'd3;

  logic [1:0] open_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_wait <= 2'd0;
    end else if (open_fire) begin
      open_wait <= OPEN_ROUND_TRIP;
    end else if (open_wait != 2'd0) begin
      open_wait <= open_wait - 2'd1;
    end
  end

  // Raise prim_ready for the next edge
  // The word being taken now is still unseen, so it may close the batch,
  // and the word after it may then open one. Such a word may come only when
  // the next open is allowed already. An open in flight takes the entry and
  // the context slot that the flags still show free, so it allows none.
  // Both outcomes are formed from registers, so that prim_valid only
  // selects between them: through the room sum it reached ready_held with
  // -17.5 ps at SS after global route (runs/top_margin.rst, run H).
  logic open_allowed;
  (* keep *) logic ready_if_accept;
  (* keep *) logic ready_if_idle;
  logic ready_next;

  assign open_allowed = enable_copy && entry_seen && (context_credits != 2'd0) && (open_wait == 2'd0) && !open_fire;
  assign ready_if_accept = (({1'b0, queue_count_next} + 3'd1) < 3'(QUEUE_DEPTH)) && open_next && open_allowed;
  assign ready_if_idle = ({1'b0, queue_count_next} < 3'(QUEUE_DEPTH)) && (open_next || open_allowed);
  assign ready_next = accept ? ready_if_accept : ready_if_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_held <= 1'b0;
    end else begin
      ready_held <= ready_next;
    end
  end

  // Drive the port from a flop of its own
  // This copy feeds nothing but the pin, so it is placed next to it. Its
  // clear follows core_rst_n asynchronously, which keeps the port low from
  // the moment reset is asserted and also keeps synthesis from merging it
  // with ready_held. Both hold the same value out of reset.
  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      prim_ready <= 1'b0;
    end else begin
      prim_ready <= rst_n && ready_next;
    end
  end

  // Broadcast stage one
  logic        stage1_valid;
  logic [38:0] stage1_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      slice_ready <= 4'd0;
    end else begin
      stage1_valid <= launch;
      slice_ready <= bin_ready;
    end
  end

  always_ff @(posedge data_clk) begin
    if (launch) begin
      stage1_word <= queue_empty ? pin_bin_word : queue_entry[queue_read];
    end
  end

  // Broadcast stage two, one copy per slice
  // Each copy is placed near its slice, so that no stage crosses more than about 300 um.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid <= 4'd0;
    end else begin
      bin_valid <= {4{stage1_valid}};
    end
  end

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (stage1_valid) begin
        bin_word[i] <= stage1_word;
      end
    end
  end

  // Open the data gate for every edge that can load a data register
  // Each load needs a word in the pin register, the queue or stage one, and all three are registers.
  assign data_wake = pin_valid || !queue_empty || stage1_valid;

  // Wake the slice clocks
  // The wake leaves a register here and is taken again beside each slice clock gate, so it starts with the word
  // that the port accepts. That opens the gates one edge ahead of the word's first slice edge. The hold-off
  // after the last delivered word covers the slice input register, its bin FIFO and its registered idle flag, with
  // one cycle of margin, and reset loads it, so that the slices' own reset stage runs with the clock on.
  localparam logic [2:0] HOLDOFF_CYCLES = 3'd4;

  logic [2:0] holdoff;
  logic       word_pending;

  assign word_pending = accept || pin_valid || !queue_empty || stage1_valid || (bin_valid != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= HOLDOFF_CYCLES;
      slice_wake <= 1'b1;
    end else begin
      if (bin_valid[0]) begin
        holdoff <= HOLDOFF_CYCLES;
      end else if (holdoff != 3'd0) begin
        holdoff <= holdoff - 3'd1;
      end
      slice_wake <= batch_open || word_pending || (holdoff != 3'd0);
    end
  end

endmodule
