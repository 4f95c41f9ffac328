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
  input  logic [14:0]  walk_units,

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
    PLAN_RUN
  } plan_state_t;

  plan_state_t plan_state;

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
          plan_state <= PLAN_RUN;
        end
        default: begin
          if (issue_end) begin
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
  logic [27:0]        table_addr;
  logic [9:0]         table_left;
  logic [27:0]        data_addr;
  logic [11:0]        data_issued;
  logic               first_issued;
  logic signed [5:0]  table_held;
  logic [11:0]        data_known;
  logic [11:0]        data_beats;
  logic [11:0]        data_left;
  logic [4:0]         table_boundary;
  logic [4:0]         table_len;
  logic [4:0]         data_boundary;
  logic [4:0]         data_len;
  logic               running;
  logic               first_ok;
  logic               table_ok;
  logic               data_ok;
  logic               all_issued;
  logic               aw_free;
  logic               wq_room;
  logic               issue_first;
  logic               issue_table;
  logic               issue_data;
  logic               issue_any;
  logic               table_push;

  assign running = (plan_state == PLAN_RUN);
  assign data_beats = 12'((16'(issue_units) + 16'd7) >> 3);
  assign data_left = data_beats - data_issued;
  assign table_boundary = 5'd16 - {1'b0, table_addr[3:0]};
  assign table_len = (table_left < 10'(table_boundary)) ? table_left[4:0] : table_boundary;
  assign data_boundary = 5'd16 - {1'b0, data_addr[3:0]};
  assign data_len = (issue_merged && (data_left < 12'(data_boundary))) ? data_left[4:0] : data_boundary;

  assign first_ok = running && !first_issued && issue_closed;
  assign table_ok = running && first_issued && (table_left != 10'd0) && (table_held >= $signed({1'b0, table_len}));
  assign data_known = walk_valid ? 12'(walk_units >> 3) : 12'd0;
  assign data_ok = running && first_issued && (issue_merged ? (data_left != 12'd0) : ((data_issued + 12'(data_len)) <= data_known));
  assign all_issued = running && first_issued && (table_left == 10'd0) && issue_merged && (data_left == 12'd0);

  // Table beat 0 goes out alone at close. A later table burst waits until
  // all its beats are held. A data burst waits until the length walk has
  // fixed all its units, because those beats then depend on nothing behind
  // W, and waiting for a whole staged burst would stall W every 16 beats.
  assign issue_first = aw_free && wq_room && first_ok;
  assign issue_table = aw_free && wq_room && !first_ok && table_ok;
  assign issue_data = aw_free && wq_room && !first_ok && !table_ok && data_ok;
  assign issue_any = issue_first || issue_table || issue_data;
  assign issue_end = all_issued && !issue_any;

  assign table_push = table_valid && table_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_held <= 6'sd0;
    end else begin
      table_held <= table_held + $signed({5'd0, table_push}) - $signed({5'd0, issue_first}) - (issue_table ? $signed({1'b0, table_len}) : 6'sd0);
    end
  end

  always_ff @(posedge clk) begin
    if (plan_state == PLAN_BASE) begin
      table_addr <= issue_base + 28'd1;
      table_left <= table_beats - 10'd1;
      data_addr <= issue_base + 28'(table_beats);
      data_issued <= 12'd0;
      first_issued <= 1'b0;
    end else begin
      if (issue_first) begin
        first_issued <= 1'b1;
      end
      if (issue_table) begin
        table_addr <= table_addr + 28'(table_len);
        table_left <= table_left - 10'(table_len);
      end
      if (issue_data) begin
        data_addr <= data_addr + 28'(data_len);
        data_issued <= data_issued + 12'(data_len);
      end
    end
  end

  // Write address register
  logic [4:0] burst_len;

  assign aw_free = !axi_awvalid || axi_awready;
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
      axi_awaddr <= {(issue_first ? issue_base : (issue_table ? table_addr : data_addr)), 4'd0};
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
  logic [2:0] wq_count;
  logic       wq_pop;

  assign wq_room = (wq_count != 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_read <= 2'd0;
      wq_write <= 2'd0;
      wq_count <= 3'd0;
    end else begin
      wq_read <= wq_read + {1'b0, wq_pop};
      wq_write <= wq_write + {1'b0, issue_any};
      wq_count <= wq_count + {2'd0, issue_any} - {2'd0, wq_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_any) begin
      wq_source[wq_write] <= issue_data;
      wq_last_beat[wq_write] <= 4'(burst_len - 5'd1);
    end
  end

  // Table beat FIFO
  logic [127:0] table_entry [16];
  logic [3:0]   table_read;
  logic [3:0]   table_write;
  logic [4:0]   table_count;
  logic         table_pop;

  assign table_ready = (table_count != 5'd16);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_read <= 4'd0;
      table_write <= 4'd0;
      table_count <= 5'd0;
    end else begin
      table_read <= table_read + {3'd0, table_pop};
      table_write <= table_write + {3'd0, table_push};
      table_count <= table_count + {4'd0, table_push} - {4'd0, table_pop};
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

  // Write data register
  logic       w_source;
  logic [3:0] w_beat;
  logic       w_source_ready;
  logic       w_free;
  logic       w_load;
  logic       w_last;

  assign w_source = wq_source[wq_read];
  assign w_source_ready = w_source ? staged_valid : (table_count != 5'd0);
  assign w_free = !axi_wvalid || axi_wready;
  assign w_load = (wq_count != 3'd0) && w_source_ready && w_free;
  assign w_last = (w_beat == wq_last_beat[wq_read]);
  assign wq_pop = w_load && w_last;
  assign table_pop = w_load && !w_source;
  assign staged_pop = w_load && w_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
      w_beat <= 4'd0;
    end else begin
      if (w_load) begin
        axi_wvalid <= 1'b1;
      end else if (axi_wready) begin
        axi_wvalid <= 1'b0;
      end
      if (wq_pop) begin
        w_beat <= 4'd0;
      end else if (w_load) begin
        w_beat <= w_beat + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wlast <= 1'b0;
    end else if (w_load) begin
      axi_wlast <= w_last;
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      axi_wdata <= w_source ? staged_data : table_entry[table_read];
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
