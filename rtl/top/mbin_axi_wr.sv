// AXI4 write master

module mbin_axi_wr (
  input  logic         clk,
  input  logic         rst_n,

  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,

  input  logic         issue_valid,
  input  logic         issue_slot,
  input  logic         issue_closed,
  input  logic         issue_merged,
  input  logic [14:0]  issue_units,
  input  logic [27:0]  issue_base,
  input  logic [3:0]   issue_awcache,
  input  logic [2:0]   issue_awprot,
  input  logic [5:0]   issue_width_m1,
  input  logic [5:0]   issue_height_m1,
  output logic         issue_end,
  input  logic         walk_valid,
  input  logic [11:0]  walk_beats,

  input  logic         complete_slot,
  output logic         complete,
  output logic         bresp_error,

  input  logic         table_valid,
  input  logic [127:0] table_data,
  output logic         table_ready,

  input  logic         data_valid,
  input  logic [127:0] data_data,
  output logic         data_ready
);

  typedef enum logic [2:0] {
    PLAN_IDLE,
    PLAN_COUNT,
    PLAN_SIZE,
    PLAN_BASE,
    PLAN_CARRY,
    PLAN_RUN
  } plan_state_t;

  plan_state_t plan_state;
  logic        issue_all;

  // Batch size by shift and add: tiles = W x H
  logic [12:0] multiplicand;
  logic [6:0]  multiplier;
  logic [12:0] tiles;
  logic [9:0]  table_beats;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_state <= PLAN_IDLE;
    end else begin
      case (plan_state)
        PLAN_IDLE: begin
          if (issue_valid) begin
            plan_state <= PLAN_COUNT;
          end
        end
        PLAN_COUNT: begin
          if (multiplier[6:1] == 6'd0) begin
            plan_state <= PLAN_SIZE;
          end
        end
        PLAN_SIZE: begin
          plan_state <= PLAN_BASE;
        end
        PLAN_BASE: begin
          plan_state <= PLAN_CARRY;
        end
        PLAN_CARRY: begin
          plan_state <= PLAN_RUN;
        end
        default: begin
          if (issue_all) begin
            plan_state <= PLAN_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (plan_state == PLAN_IDLE) begin
      multiplicand <= {6'd0, {1'b0, issue_width_m1} + 7'd1};
      multiplier <= {1'b0, issue_height_m1} + 7'd1;
      tiles <= 13'd0;
    end else if (plan_state == PLAN_COUNT) begin
      if (multiplier[0]) begin
        tiles <= tiles + multiplicand;
      end
      multiplicand <= {multiplicand[11:0], 1'b0};
      multiplier <= {1'b0, multiplier[6:1]};
    end
  end

  // The table holds tiles + 1 entries, eight to a beat
  always_ff @(posedge clk) begin
    if (plan_state == PLAN_SIZE) begin
      table_beats <= 10'((14'(tiles) + 14'd8) >> 3);
    end
  end

  // Burst planning
  // Every burst decision is taken from registered flags and lengths, and
  // the two cycles after a burst is planned let them settle again. A burst
  // therefore takes three cycles to plan, which a 16-beat burst hides.
  // Addresses are kept as a 24-bit upper part with its increment registered
  // beside it and a 4-bit beat index, so no long carry chain is in a cycle.
  logic [23:0] table_upper;
  logic [23:0] table_upper_next;
  logic [3:0]  table_lower;
  logic        table_carry;
  logic [9:0]  table_left;
  logic [23:0] data_upper;
  logic [23:0] data_upper_next;
  logic [3:0]  data_lower;
  logic        data_carry;
  logic [11:0] data_issued;
  logic [11:0] data_beats;
  logic [11:0] data_left;
  logic [11:0] data_end;
  logic [1:0]  merged_delay;
  logic        first_issued;
  logic signed [5:0] table_held;
  logic [1:0]  plan_wait;
  logic [4:0]  table_boundary;
  logic [4:0]  table_len_now;
  logic [4:0]  table_len;
  logic        table_go;
  logic [4:0]  data_boundary;
  logic [4:0]  data_len;
  logic        data_go;
  logic        data_live;
  logic        running;
  logic        plan_ok;
  logic        first_ok;
  logic        issue_first;
  logic        issue_table;
  logic        issue_data;
  logic        issue_any;
  logic        table_push;
  logic [4:0]  burst_len;
  logic [2:0]  wq_count;

  assign running = (plan_state == PLAN_RUN);
  // Cut table bursts at eight beats, which the table FIFO holds whole
  assign table_boundary = 5'd8 - {2'b0, table_lower[2:0]};
  assign table_len_now = (table_left < 10'(table_boundary)) ? table_left[4:0] : table_boundary;
  assign data_boundary = 5'd16 - {1'b0, data_lower};

  // Register the sums that the decisions compare
  // Each upper part's increment is registered from the upper part, so it lags a change of the upper part by a
  // cycle. Bursts are planned at most every third cycle, which covers the change that a burst makes, and PLAN_BASE
  // is followed by PLAN_CARRY, in which nothing is planned. The carry that PLAN_CARRY adds would reach the
  // increment only in the first PLAN_RUN cycle, in which a burst can be planned, so PLAN_CARRY registers the
  // increment of the carried value: the carry into bit 0 of the table part, or into bit 6 of the data part.
  always_ff @(posedge clk) begin
    if (plan_state == PLAN_CARRY) begin
      table_upper_next <= table_upper + {22'd0, table_carry, !table_carry};
      data_upper_next <= data_upper + {17'd0, data_carry, 6'd1};
    end else begin
      table_upper_next <= table_upper + 24'd1;
      data_upper_next <= data_upper + 24'd1;
    end
    data_beats <= 12'((16'(issue_units) + 16'd7) >> 3);
    data_left <= data_beats - data_issued;
    data_end <= data_issued + 12'(data_boundary);
    table_len <= table_len_now;
    if (merged_delay[1] && (data_left < 12'(data_boundary))) begin
      data_len <= data_left[4:0];
    end else begin
      data_len <= data_boundary;
    end
  end

  // Delay the merged flag until the data lengths behind it are registered
  always_ff @(posedge clk) begin
    if (plan_state == PLAN_IDLE) begin
      merged_delay <= 2'b00;
    end else begin
      merged_delay <= {merged_delay[0], issue_merged};
    end
  end

  // Register the burst flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_go <= 1'b0;
      data_go <= 1'b0;
    end else begin
      table_go <= running && first_issued && (table_left != 10'd0) && (table_held >= $signed({1'b0, table_len_now}));
      data_go <= running && first_issued && merged_delay[1] && (data_left != 12'd0);
    end
  end

  // Table beat 0 goes out alone at close. A later table burst waits until
  // all its beats are held. A data burst waits until the length walk has
  // fixed all its units, because those beats then depend on nothing behind
  // W, and waiting for a whole staged burst would stall W every 16 beats.
  // The merger's offset belongs to this batch only while the batch is not
  // merged. It is compared straight from its register, because a data
  // burst planned a cycle late leaves W idle in a dense batch.
  assign data_live = running && first_issued && walk_valid && !issue_merged && (data_end <= walk_beats);
  assign plan_ok = (plan_wait == 2'd0) && !axi_awvalid && (wq_count != 3'd4);
  assign first_ok = (plan_state != PLAN_IDLE) && !first_issued && issue_closed;
  assign issue_first = plan_ok && first_ok;
  assign issue_table = plan_ok && !first_ok && table_go;
  assign issue_data = plan_ok && !first_ok && !table_go && (data_go || data_live);
  assign issue_any = issue_first || issue_table || issue_data;
  assign issue_all = running && (plan_wait == 2'd0) && first_issued && !table_go && !data_go && (table_left == 10'd0) && merged_delay[1] && (data_left == 12'd0);
  assign issue_end = issue_all;

  assign table_push = table_valid && table_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_wait <= 2'd0;
      table_held <= 6'sd0;
    end else begin
      if (issue_any) begin
        plan_wait <= 2'd2;
      end else if (plan_wait != 2'd0) begin
        plan_wait <= plan_wait - 2'd1;
      end
      table_held <= table_held + $signed({5'd0, table_push}) - $signed({5'd0, issue_first}) - (issue_table ? $signed({1'b0, table_len}) : 6'sd0);
    end
  end

  // Region addresses
  // The base sums are split over two planning cycles: the low bits in
  // PLAN_BASE and the carry into the upper part in PLAN_CARRY.
  logic [4:0]  table_lower_sum;
  logic [10:0] data_start_sum;
  logic [4:0]  table_step;
  logic [4:0]  data_step;

  assign table_lower_sum = {1'b0, issue_base[3:0]} + 5'd1;
  assign data_start_sum = {1'b0, issue_base[9:0]} + {1'b0, table_beats};
  assign table_step = {1'b0, table_lower} + table_len;
  assign data_step = {1'b0, data_lower} + data_len;

  always_ff @(posedge clk) begin
    if (plan_state == PLAN_IDLE) begin
      first_issued <= 1'b0;
    end else if (issue_first) begin
      first_issued <= 1'b1;
    end

    if (plan_state == PLAN_BASE) begin
      table_upper <= issue_base[27:4];
      table_lower <= table_lower_sum[3:0];
      table_carry <= table_lower_sum[4];
      table_left <= table_beats - 10'd1;
      data_upper <= {issue_base[27:10], data_start_sum[9:4]};
      data_lower <= data_start_sum[3:0];
      data_carry <= data_start_sum[10];
      data_issued <= 12'd0;
    end else if (plan_state == PLAN_CARRY) begin
      if (table_carry) begin
        table_upper <= table_upper + 24'd1;
      end
      if (data_carry) begin
        data_upper[23:6] <= data_upper[23:6] + 18'd1;
      end
    end else begin
      if (issue_table) begin
        table_lower <= table_step[3:0];
        if (table_step[4]) begin
          table_upper <= table_upper_next;
        end
        table_left <= table_left - 10'(table_len);
      end
      if (issue_data) begin
        data_lower <= data_step[3:0];
        if (data_step[4]) begin
          data_upper <= data_upper_next;
        end
        data_issued <= data_issued + 12'(data_len);
      end
    end
  end

  // Check that an upper part takes its own increment, once reset has acted
  logic upper_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_reset_seen <= 1'b1;
    end
    if (upper_reset_seen && rst_n && issue_table && table_step[4]) begin
      assert (table_upper_next == table_upper + 24'd1);
    end
    if (upper_reset_seen && rst_n && issue_data && data_step[4]) begin
      assert (data_upper_next == data_upper + 24'd1);
    end
  end

  // Write address register
  // A burst is planned only into a free register, so axi_awready clears
  // the valid flag and nothing else.
  assign burst_len = issue_first ? 5'd1 : (issue_table ? table_len : data_len);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
    end else if (issue_any) begin
      axi_awvalid <= 1'b1;
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awaddr <= 32'd0;
      axi_awlen <= 8'd0;
      axi_awcache <= 4'd0;
      axi_awprot <= 3'd0;
    end else if (issue_any) begin
      if (issue_first) begin
        axi_awaddr <= {issue_base, 4'd0};
      end else if (issue_table) begin
        axi_awaddr <= {table_upper, table_lower, 4'd0};
      end else begin
        axi_awaddr <= {data_upper, data_lower, 4'd0};
      end
      axi_awlen <= {4'd0, 4'(burst_len - 5'd1)};
      axi_awcache <= issue_awcache;
      axi_awprot <= issue_awprot;
    end
  end

  // Issued bursts waiting for their W beats
  logic       wq_source [4];
  logic [3:0] wq_last_beat [4];
  logic [1:0] wq_read;
  logic [1:0] wq_write;
  logic       wq_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_read <= 2'd0;
      wq_write <= 2'd0;
      wq_count <= 3'd0;
    end else begin
      if (wq_pop) begin
        wq_read <= wq_read + 2'd1;
      end
      if (issue_any) begin
        wq_write <= wq_write + 2'd1;
      end
      if (wq_pop && !issue_any) begin
        wq_count <= wq_count - 3'd1;
      end else if (!wq_pop && issue_any) begin
        wq_count <= wq_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_any) begin
      wq_source[wq_write] <= issue_data;
      wq_last_beat[wq_write] <= 4'(burst_len - 5'd1);
    end
  end

  // Table beat FIFO
  // Eight beats hold the longest table burst, which is all that planning
  // waits for.
  logic [127:0] table_entry [8];
  logic [2:0]   table_read;
  logic [2:0]   table_write;
  logic [3:0]   table_count;
  logic         table_pop;

  // Read pointer copies, one for each 32 bits of write data
  // A single pointer drove all 128 bits of the write data select through
  // seven buffers and missed setup by 16.5 ps at SS on the routed top
  // (runs/top_closure2.rst). Synthesis keeps the copies apart.
  (* keep *) logic [3:0][2:0] table_select;

  assign table_ready = (table_count != 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_read <= 3'd0;
      table_select <= '0;
      table_write <= 3'd0;
      table_count <= 4'd0;
    end else begin
      if (table_pop) begin
        table_read <= table_read + 3'd1;
        table_select <= {4{table_read + 3'd1}};
      end
      if (table_push) begin
        table_write <= table_write + 3'd1;
      end
      if (table_pop && !table_push) begin
        table_count <= table_count - 4'd1;
      end else if (!table_pop && table_push) begin
        table_count <= table_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_push) begin
      table_entry[table_write] <= table_data;
    end
  end

  // Data beat staging
  logic         staged_valid;
  logic [127:0] staged_data;
  logic         staged_pop;

  mbin_staging u_data_staging (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (data_valid),
    .in_data   (data_data),
    .in_ready  (data_ready),
    .out_valid (staged_valid),
    .out_data  (staged_data),
    .out_pop   (staged_pop)
  );

  // Write data register and its skid register
  // The queues hand a beat over whenever the skid register is empty, which
  // is a registered condition, so that axi_wready reaches no count or
  // pointer. A beat handed over while the write data register is full and
  // not taken waits in the skid register, which the next free edge moves
  // out first. axi_wready then only selects between holding and loading
  // the write data register, the last flag, the valid flag and the skid's
  // valid flag. Through the counts and pointers it missed setup by 27.4 ps
  // at SS after global route (runs/top_margin.rst, run H).
  logic         w_source;
  logic [3:0]   w_beat;
  logic         w_ready;
  logic         w_free;
  logic         w_take;
  logic         w_last;
  logic [127:0] w_next;
  logic         skid_valid;
  logic         skid_last;
  logic [127:0] skid_data;
  // The beat that the write data register loads when free, from registers alone
  (* keep *) logic [127:0] w_out_data;
  (* keep *) logic         w_out_last;
  (* keep *) logic         w_out_valid;

  assign w_source = wq_source[wq_read];
  assign w_ready = (wq_count != 3'd0) && (w_source ? staged_valid : (table_count != 4'd0));
  assign w_last = (w_beat == wq_last_beat[wq_read]);
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      w_next[32 * group +: 32] = w_source ? staged_data[32 * group +: 32] : table_entry[table_select[group]][32 * group +: 32];
    end
  end
  assign w_take = !skid_valid && w_ready;
  assign wq_pop = w_take && w_last;
  assign table_pop = w_take && !w_source;
  assign staged_pop = w_take && w_source;
  assign w_out_data = skid_valid ? skid_data : w_next;
  assign w_out_last = skid_valid ? skid_last : w_last;
  assign w_out_valid = skid_valid || w_take;
  assign w_free = !axi_wvalid || axi_wready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_beat <= 4'd0;
    end else if (w_take) begin
      w_beat <= w_last ? 4'd0 : w_beat + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !w_free;
    end else begin
      skid_valid <= w_take && !w_free;
    end
  end

  // Load the skid register whenever it is empty, because its valid flag
  // covers a beat loaded with nothing behind it
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= w_next;
      skid_last <= w_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
      axi_wlast <= 1'b0;
    end else if (w_free) begin
      axi_wvalid <= w_out_valid;
      if (w_out_valid) begin
        axi_wlast <= w_out_last;
      end
    end
  end

  // Load the data whenever the register is free, because the valid flag
  // covers a beat loaded with nothing behind it
  always_ff @(posedge clk) begin
    if (w_free) begin
      axi_wdata <= w_out_data;
    end
  end

  // Write responses and completion
  logic       b_valid;
  logic [1:0] b_resp;
  logic [7:0] outstanding [2];
  logic [1:0] finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= axi_bvalid;
    end
  end

  always_ff @(posedge clk) begin
    b_resp <= axi_bresp;
  end

  assign bresp_error = b_valid && (b_resp != 2'b00);
  assign complete = finished[complete_slot] && (outstanding[complete_slot] == {7'd0, b_valid});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding[0] <= 8'd0;
      outstanding[1] <= 8'd0;
      finished <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        outstanding[s] <= outstanding[s] + {7'd0, issue_any && (issue_slot == 1'(s))} - {7'd0, b_valid && (complete_slot == 1'(s))};
      end
      if (issue_end) begin
        finished[issue_slot] <= 1'b1;
      end
      if (complete) begin
        finished[complete_slot] <= 1'b0;
      end
    end
  end

endmodule
