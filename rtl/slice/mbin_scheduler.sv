// Batch and pass scheduler

module mbin_scheduler #(
  parameter int GROUP_WIDTH = 32,
  parameter int LANE_BITS   = $clog2(128 / GROUP_WIDTH),
  parameter int ENTRY_BITS  = $clog2(GROUP_WIDTH)
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  head_valid,
  input  logic                  head_prim,
  input  logic                  head_close,
  input  logic [4:0]            head_width_m1,
  input  logic [4:0]            head_height_m1,
  input  logic                  head_no_tiles,
  output logic                  pop,

  input  logic [1:0]            set_clock_on,
  output logic [1:0]            set_capture,
  output logic [1:0]            set_update,
  output logic                  set_clear,
  output logic                  set_write,
  output logic [ENTRY_BITS-1:0] set_entry,

  output logic                  tile_valid,
  output logic                  tile_buffer,
  output logic [8:0]            tile_index,
  output logic [4:0]            tile_x,
  output logic [4:0]            tile_y,
  output logic [LANE_BITS-1:0]  tile_lane,
  output logic                  tile_final,
  output logic                  tile_write,
  output logic                  tile_half,
  output logic                  tile_read_lo,
  output logic                  tile_read_hi,

  input  logic                  length_done,
  input  logic                  record_drop,
  input  logic                  record_done,

  output logic [1:0]            buffer_busy,
  output logic                  bin_buffer
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] OPEN  = 2'd1;
  localparam logic [1:0] PASS  = 2'd2;
  localparam logic [1:0] FINAL = 2'd3;

  localparam int CREDITS = 8;

  logic [1:0][1:0]            state;
  logic [1:0][LANE_BITS-1:0]  lane;
  logic [1:0][ENTRY_BITS-1:0] loaded;
  logic [1:0][4:0]            width_m1;
  logic [1:0][4:0]            height_m1;
  logic [1:0]                 no_tiles;
  logic [1:0][8:0]            scan_index;
  logic [1:0][4:0]            scan_x;
  logic [1:0][4:0]            scan_y;
  logic                       flush_buffer;
  logic [3:0]                 length_credits;
  logic [3:0]                 record_credits;

  logic                  target;
  logic                  ignore;
  logic                  accept;
  logic                  take;
  logic                  opening;
  logic [ENTRY_BITS-1:0] entry;
  logic                  group_full;

  logic [1:0] active;
  logic [1:0] first_lane;
  logic [1:0] upper_half;
  logic [1:0] read_lo;
  logic [1:0] read_hi;
  logic [1:0] skip;
  logic [1:0] go;
  logic [1:0] last;
  logic [1:0] ended;
  logic       credit_ok;
  logic       issue;
  logic       issue_buffer;
  logic       issue_final;

  // Take bin words into the binning buffer
  assign target = bin_buffer;
  assign ignore = !head_prim && !head_close;
  assign opening = (state[target] == IDLE);
  assign accept = set_clock_on[target] && ((state[target] == IDLE) || (state[target] == OPEN));
  assign pop = head_valid && (ignore || accept);
  assign take = head_valid && !ignore && accept;
  assign entry = loaded[target];
  assign group_full = head_prim && (entry == ENTRY_BITS'(GROUP_WIDTH - 1));

  // Capture the waiting box into the next free entry before it is taken.
  // This keeps the take decision off the wide write enable, and is safe
  // because a set is never compared while its buffer is idle or open.
  assign set_capture[0] = head_valid && !target && ((state[0] == IDLE) || (state[0] == OPEN));
  assign set_capture[1] = head_valid && target && ((state[1] == IDLE) || (state[1] == OPEN));

  // Mark the entry taken, clearing the set on a group's first word
  assign set_clear = (entry == '0);
  assign set_write = head_prim;
  assign set_entry = entry;
  assign set_update[0] = take && !target && (head_prim || set_clear);
  assign set_update[1] = take && target && (head_prim || set_clear);

  // Find the tile each buffer offers
  assign credit_ok = (length_credits < 4'(CREDITS)) && (record_credits < 4'(CREDITS));

  for (genvar b = 0; b < 2; b++) begin : gen_offer
    assign active[b] = (state[b] == PASS) || ((state[b] == FINAL) && (flush_buffer == b[0]));
    assign first_lane[b] = (lane[b][LANE_BITS-2:0] == '0);
    assign upper_half[b] = lane[b][LANE_BITS-1];
    assign read_hi[b] = upper_half[b] && !first_lane[b];
    assign read_lo[b] = (state[b] == FINAL) ? (upper_half[b] || !first_lane[b]) : (!upper_half[b] && !first_lane[b]);
    assign last[b] = (scan_x[b] == width_m1[b]) && (scan_y[b] == height_m1[b]);
    assign skip[b] = active[b] && no_tiles[b];

    // Issue without a stall or forward path. A pass issues its first tile at
    // least two cycles after the last tile of the buffer's previous pass,
    // because a group word loads in between, so its reads follow that write.
    assign go[b] = active[b] && !no_tiles[b] && ((state[b] != FINAL) || credit_ok);
  end

  // Give the final pass priority over the binning pass
  assign issue = go[0] || go[1];
  assign issue_buffer = (go[0] && go[1]) ? (state[1] == FINAL) : go[1];
  assign issue_final = issue && (state[issue_buffer] == FINAL);

  for (genvar b = 0; b < 2; b++) begin : gen_end
    assign ended[b] = skip[b] || (issue && (issue_buffer == b[0]) && last[b]);
  end

  // Update batch and pass state
  for (genvar b = 0; b < 2; b++) begin : gen_state
    always_ff @(posedge clk) begin
      if (reset) begin
        state[b] <= IDLE;
      end else if (take && (target == b[0])) begin
        if (head_close) begin
          state[b] <= FINAL;
        end else if (group_full) begin
          state[b] <= PASS;
        end else begin
          state[b] <= OPEN;
        end
      end else if (ended[b]) begin
        if (state[b] == PASS) begin
          state[b] <= OPEN;
        end else begin
          state[b] <= IDLE;
        end
      end
    end

    // Count entries of the open group
    always_ff @(posedge clk) begin
      if (reset) begin
        loaded[b] <= '0;
      end else if (take && (target == b[0])) begin
        if (group_full || head_close) begin
          loaded[b] <= '0;
        end else begin
          loaded[b] <= entry + ENTRY_BITS'(head_prim);
        end
      end
    end

    // Track groups, sizes and scan positions
    always_ff @(posedge clk) begin
      if (take && (target == b[0])) begin
        if (opening) begin
          lane[b] <= '0;
          width_m1[b] <= head_width_m1;
          height_m1[b] <= head_height_m1;
          no_tiles[b] <= head_no_tiles;
        end
        scan_index[b] <= '0;
        scan_x[b] <= '0;
        scan_y[b] <= '0;
      end else if (ended[b] && (state[b] == PASS)) begin
        lane[b] <= lane[b] + LANE_BITS'(1);
      end else if (issue && (issue_buffer == b[0])) begin
        scan_index[b] <= scan_index[b] + 9'd1;
        if (scan_x[b] == width_m1[b]) begin
          scan_x[b] <= '0;
          scan_y[b] <= scan_y[b] + 5'd1;
        end else begin
          scan_x[b] <= scan_x[b] + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bin_buffer <= 1'b0;
      flush_buffer <= 1'b0;
    end else begin
      if (take && head_close) begin
        bin_buffer <= !bin_buffer;
      end
      if (ended[flush_buffer] && (state[flush_buffer] == FINAL)) begin
        flush_buffer <= !flush_buffer;
      end
    end
  end

  // Register the issued tile
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_valid <= 1'b0;
    end else begin
      tile_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    tile_buffer <= issue_buffer;
    tile_index <= scan_index[issue_buffer];
    tile_x <= scan_x[issue_buffer];
    tile_y <= scan_y[issue_buffer];
    tile_lane <= lane[issue_buffer];
    tile_final <= (state[issue_buffer] == FINAL);
    tile_write <= (state[issue_buffer] != FINAL);
    tile_half <= upper_half[issue_buffer];
    tile_read_lo <= read_lo[issue_buffer];
    tile_read_hi <= read_hi[issue_buffer];
  end

  // Count final tiles until their length and record have left
  always_ff @(posedge clk) begin
    if (reset) begin
      length_credits <= '0;
      record_credits <= '0;
    end else begin
      length_credits <= length_credits + 4'(issue_final) - 4'(length_done);
      record_credits <= record_credits + 4'(issue_final) - 4'(record_drop) - 4'(record_done);
    end
  end

  assign buffer_busy[0] = (state[0] != IDLE);
  assign buffer_busy[1] = (state[1] != IDLE);

endmodule
