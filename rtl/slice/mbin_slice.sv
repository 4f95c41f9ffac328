// Binning slice

module mbin_slice #(
  parameter int GROUP_WIDTH = 32
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [1:0]  cfg_slice,

  input  logic        bin_valid,
  output logic        bin_ready,
  input  logic [5:0]  bin_x_min,
  input  logic [5:0]  bin_x_max,
  input  logic [5:0]  bin_y_min,
  input  logic [5:0]  bin_y_max,
  input  logic        bin_hit,
  input  logic        bin_prim,
  input  logic        bin_close,
  input  logic [5:0]  bin_width_m1,
  input  logic [5:0]  bin_height_m1,

  output logic        len_valid,
  input  logic        len_ready,
  output logic [3:0]  len_units,

  output logic        flush_valid,
  input  logic        flush_ready,
  output logic [63:0] flush_data,
  output logic [2:0]  flush_units,
  output logic        flush_last,

  output logic        stat_idle,

  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  localparam int LANE_BITS = $clog2(128 / GROUP_WIDTH);
  localparam int ENTRY_BITS = $clog2(GROUP_WIDTH);

  if ((GROUP_WIDTH < 16) || (GROUP_WIDTH > 32) || ((128 % GROUP_WIDTH) != 0)) begin : gen_width_check
    $error("GROUP_WIDTH must be a divisor of 128 from 16 to 32");
  end

  logic       reset_n;
  logic       reset;
  logic [1:0] slice_parity;

  logic       word_pending;
  logic       head_valid;
  logic       head_prim;
  logic       head_close;
  logic       head_rect_valid;
  logic [5:0] head_x_min;
  logic [5:0] head_x_max;
  logic [5:0] head_y_min;
  logic [5:0] head_y_max;
  logic [4:0] head_width_m1;
  logic [4:0] head_height_m1;
  logic       head_no_tiles;
  logic       pop;

  logic [1:0]            set_capture;
  logic [1:0]            set_update;
  logic                  set_clear;
  logic                  set_write;
  logic [ENTRY_BITS-1:0] set_entry;
  logic [GROUP_WIDTH-1:0]    set0_valid;
  logic [GROUP_WIDTH*24-1:0] set0_rects;
  logic [GROUP_WIDTH-1:0]    set1_valid;
  logic [GROUP_WIDTH*24-1:0] set1_rects;

  logic                 tile_valid;
  logic                 tile_buffer;
  logic [8:0]           tile_index;
  logic [4:0]           tile_x;
  logic [4:0]           tile_y;
  logic [LANE_BITS-1:0] tile_lane;
  logic                 tile_final;
  logic                 tile_write;
  logic                 tile_half;
  logic                 tile_read_lo;
  logic                 tile_read_hi;
  logic [GROUP_WIDTH-1:0] column;

  logic [1:0]           buffer_busy;
  logic                 bin_buffer;

  logic [1:0][1:0]      buf0_ce;
  logic [1:0][1:0]      buf0_we;
  logic [1:0][1:0][7:0] buf0_addr;
  logic [1:0][63:0]     buf0_wdata;
  logic [1:0][1:0][63:0] buf0_rdata;
  logic [1:0][1:0]      buf1_ce;
  logic [1:0][1:0]      buf1_we;
  logic [1:0][1:0][7:0] buf1_addr;
  logic [1:0][63:0]     buf1_wdata;
  logic [1:0][1:0][63:0] buf1_rdata;

  logic [1:0]           merge_valid;
  logic [1:0]           word_valid;
  logic [127:0]         buf0_word;
  logic [127:0]         buf1_word;

  logic         length_valid;
  logic [3:0]   length_units;
  logic         record_valid;
  logic         record_drop;
  logic [3:0]   record_units;
  logic [127:0] record;
  logic         encoder_busy;
  logic         length_done;
  logic         record_done;
  logic         output_busy;

  logic [1:0] buffer_clock_on;
  logic [1:0] set_clock_on;
  logic       encoder_clock_on;
  logic [1:0] buffer_clk;
  logic [1:0] set_clk;
  logic       encoder_clk;

  // Retime reset and configuration at the pins
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
    slice_parity <= cfg_slice;
  end

  assign reset = !reset_n;

  // Gate each buffer, rectangle set and the encoder while it has no work
  always_ff @(posedge core_clk) begin
    if (reset) begin
      buffer_clock_on <= 2'b11;
      set_clock_on <= 2'b11;
      encoder_clock_on <= 1'b1;
    end else begin
      for (int b = 0; b < 2; b++) begin
        buffer_clock_on[b] <= buffer_busy[b] || (tile_valid && (tile_buffer == b[0]));
        set_clock_on[b] <= buffer_busy[b] || (word_pending && (bin_buffer == b[0]));
      end
      encoder_clock_on <= (tile_valid && tile_final) || (|word_valid) || encoder_busy || output_busy;
    end
  end

  mbin_clock_gate u_buf0_gate (
    .clk         (core_clk),
    .enable      (buffer_clock_on[0]),
    .test_enable (scan_en),
    .gclk        (buffer_clk[0])
  );

  mbin_clock_gate u_buf1_gate (
    .clk         (core_clk),
    .enable      (buffer_clock_on[1]),
    .test_enable (scan_en),
    .gclk        (buffer_clk[1])
  );

  mbin_clock_gate u_set0_gate (
    .clk         (core_clk),
    .enable      (set_clock_on[0]),
    .test_enable (scan_en),
    .gclk        (set_clk[0])
  );

  mbin_clock_gate u_set1_gate (
    .clk         (core_clk),
    .enable      (set_clock_on[1]),
    .test_enable (scan_en),
    .gclk        (set_clk[1])
  );

  mbin_clock_gate u_encoder_gate (
    .clk         (core_clk),
    .enable      (encoder_clock_on),
    .test_enable (scan_en),
    .gclk        (encoder_clk)
  );

  // Bin input
  mbin_bin_input u_bin_input (
    .clk             (core_clk),
    .reset           (reset),
    .slice_parity    (slice_parity),
    .bin_valid       (bin_valid),
    .bin_ready       (bin_ready),
    .bin_x_min       (bin_x_min),
    .bin_x_max       (bin_x_max),
    .bin_y_min       (bin_y_min),
    .bin_y_max       (bin_y_max),
    .bin_hit         (bin_hit),
    .bin_prim        (bin_prim),
    .bin_close       (bin_close),
    .bin_width_m1    (bin_width_m1),
    .bin_height_m1   (bin_height_m1),
    .word_pending    (word_pending),
    .head_valid      (head_valid),
    .head_prim       (head_prim),
    .head_close      (head_close),
    .head_rect_valid (head_rect_valid),
    .head_x_min      (head_x_min),
    .head_x_max      (head_x_max),
    .head_y_min      (head_y_min),
    .head_y_max      (head_y_max),
    .head_width_m1   (head_width_m1),
    .head_height_m1  (head_height_m1),
    .head_no_tiles   (head_no_tiles),
    .pop             (pop)
  );

  // Scheduler
  mbin_scheduler #(
    .GROUP_WIDTH (GROUP_WIDTH)
  ) u_scheduler (
    .clk            (core_clk),
    .reset          (reset),
    .head_valid     (head_valid),
    .head_prim      (head_prim),
    .head_close     (head_close),
    .head_width_m1  (head_width_m1),
    .head_height_m1 (head_height_m1),
    .head_no_tiles  (head_no_tiles),
    .pop            (pop),
    .set_clock_on   (set_clock_on),
    .set_capture    (set_capture),
    .set_update     (set_update),
    .set_clear      (set_clear),
    .set_write      (set_write),
    .set_entry      (set_entry),
    .tile_valid     (tile_valid),
    .tile_buffer    (tile_buffer),
    .tile_index     (tile_index),
    .tile_x         (tile_x),
    .tile_y         (tile_y),
    .tile_lane      (tile_lane),
    .tile_final     (tile_final),
    .tile_write     (tile_write),
    .tile_half      (tile_half),
    .tile_read_lo   (tile_read_lo),
    .tile_read_hi   (tile_read_hi),
    .length_done    (length_done),
    .record_drop    (record_drop),
    .record_done    (record_done),
    .buffer_busy    (buffer_busy),
    .bin_buffer     (bin_buffer)
  );

  // Rectangle sets
  mbin_rect_set #(
    .GROUP_WIDTH (GROUP_WIDTH)
  ) u_set0 (
    .clk        (set_clk[0]),
    .capture    (set_capture[0]),
    .update     (set_update[0]),
    .clear      (set_clear),
    .write      (set_write),
    .entry      (set_entry),
    .rect_valid (head_rect_valid),
    .rect       ({head_x_min, head_x_max, head_y_min, head_y_max}),
    .valid      (set0_valid),
    .rects      (set0_rects)
  );

  mbin_rect_set #(
    .GROUP_WIDTH (GROUP_WIDTH)
  ) u_set1 (
    .clk        (set_clk[1]),
    .capture    (set_capture[1]),
    .update     (set_update[1]),
    .clear      (set_clear),
    .write      (set_write),
    .entry      (set_entry),
    .rect_valid (head_rect_valid),
    .rect       ({head_x_min, head_x_max, head_y_min, head_y_max}),
    .valid      (set1_valid),
    .rects      (set1_rects)
  );

  // Transposer
  mbin_transposer #(
    .GROUP_WIDTH (GROUP_WIDTH)
  ) u_transposer (
    .clk          (core_clk),
    .set0_valid   (set0_valid),
    .set0_rects   (set0_rects),
    .set1_valid   (set1_valid),
    .set1_rects   (set1_rects),
    .slice_parity (slice_parity),
    .tile_buffer  (tile_buffer),
    .tile_x       (tile_x),
    .tile_y       (tile_y),
    .column       (column)
  );

  // Bank writers
  mbin_bank_writer #(
    .GROUP_WIDTH (GROUP_WIDTH)
  ) u_writer0 (
    .clk          (buffer_clk[0]),
    .reset        (reset),
    .tile_valid   (tile_valid && !tile_buffer),
    .tile_index   (tile_index),
    .tile_lane    (tile_lane),
    .tile_final   (tile_final),
    .tile_write   (tile_write),
    .tile_half    (tile_half),
    .tile_read_lo (tile_read_lo),
    .tile_read_hi (tile_read_hi),
    .column       (column),
    .macro_ce     (buf0_ce),
    .macro_we     (buf0_we),
    .macro_addr   (buf0_addr),
    .macro_wdata  (buf0_wdata),
    .macro_rdata  (buf0_rdata),
    .merge_valid  (merge_valid[0]),
    .word_valid   (word_valid[0]),
    .word         (buf0_word)
  );

  mbin_bank_writer #(
    .GROUP_WIDTH (GROUP_WIDTH)
  ) u_writer1 (
    .clk          (buffer_clk[1]),
    .reset        (reset),
    .tile_valid   (tile_valid && tile_buffer),
    .tile_index   (tile_index),
    .tile_lane    (tile_lane),
    .tile_final   (tile_final),
    .tile_write   (tile_write),
    .tile_half    (tile_half),
    .tile_read_lo (tile_read_lo),
    .tile_read_hi (tile_read_hi),
    .column       (column),
    .macro_ce     (buf1_ce),
    .macro_we     (buf1_we),
    .macro_addr   (buf1_addr),
    .macro_wdata  (buf1_wdata),
    .macro_rdata  (buf1_rdata),
    .merge_valid  (merge_valid[1]),
    .word_valid   (word_valid[1]),
    .word         (buf1_word)
  );

  // Buffer 0 macros
  mbin_sram_256x64 u_buf0_bank0_lo (
    .clk   (buffer_clk[0]),
    .ce    (buf0_ce[0][0]),
    .we    (buf0_we[0][0]),
    .addr  (buf0_addr[0][0]),
    .wdata (buf0_wdata[0]),
    .rdata (buf0_rdata[0][0])
  );

  mbin_sram_256x64 u_buf0_bank0_hi (
    .clk   (buffer_clk[0]),
    .ce    (buf0_ce[0][1]),
    .we    (buf0_we[0][1]),
    .addr  (buf0_addr[0][1]),
    .wdata (buf0_wdata[1]),
    .rdata (buf0_rdata[0][1])
  );

  mbin_sram_256x64 u_buf0_bank1_lo (
    .clk   (buffer_clk[0]),
    .ce    (buf0_ce[1][0]),
    .we    (buf0_we[1][0]),
    .addr  (buf0_addr[1][0]),
    .wdata (buf0_wdata[0]),
    .rdata (buf0_rdata[1][0])
  );

  mbin_sram_256x64 u_buf0_bank1_hi (
    .clk   (buffer_clk[0]),
    .ce    (buf0_ce[1][1]),
    .we    (buf0_we[1][1]),
    .addr  (buf0_addr[1][1]),
    .wdata (buf0_wdata[1]),
    .rdata (buf0_rdata[1][1])
  );

  // Buffer 1 macros
  mbin_sram_256x64 u_buf1_bank0_lo (
    .clk   (buffer_clk[1]),
    .ce    (buf1_ce[0][0]),
    .we    (buf1_we[0][0]),
    .addr  (buf1_addr[0][0]),
    .wdata (buf1_wdata[0]),
    .rdata (buf1_rdata[0][0])
  );

  mbin_sram_256x64 u_buf1_bank0_hi (
    .clk   (buffer_clk[1]),
    .ce    (buf1_ce[0][1]),
    .we    (buf1_we[0][1]),
    .addr  (buf1_addr[0][1]),
    .wdata (buf1_wdata[1]),
    .rdata (buf1_rdata[0][1])
  );

  mbin_sram_256x64 u_buf1_bank1_lo (
    .clk   (buffer_clk[1]),
    .ce    (buf1_ce[1][0]),
    .we    (buf1_we[1][0]),
    .addr  (buf1_addr[1][0]),
    .wdata (buf1_wdata[0]),
    .rdata (buf1_rdata[1][0])
  );

  mbin_sram_256x64 u_buf1_bank1_hi (
    .clk   (buffer_clk[1]),
    .ce    (buf1_ce[1][1]),
    .we    (buf1_we[1][1]),
    .addr  (buf1_addr[1][1]),
    .wdata (buf1_wdata[1]),
    .rdata (buf1_rdata[1][1])
  );

  // Flush encoder
  mbin_run_encoder u_encoder (
    .clk          (encoder_clk),
    .reset        (reset),
    .word_valid   (|word_valid),
    .word         (word_valid[0] ? buf0_word : buf1_word),
    .length_valid (length_valid),
    .length_units (length_units),
    .record_valid (record_valid),
    .record_drop  (record_drop),
    .record_units (record_units),
    .record       (record),
    .busy         (encoder_busy)
  );

  mbin_flush_output u_output (
    .clk          (encoder_clk),
    .reset        (reset),
    .length_valid (length_valid),
    .length_units (length_units),
    .record_valid (record_valid),
    .record_units (record_units),
    .record       (record),
    .len_valid    (len_valid),
    .len_ready    (len_ready),
    .len_units    (len_units),
    .flush_valid  (flush_valid),
    .flush_ready  (flush_ready),
    .flush_data   (flush_data),
    .flush_units  (flush_units),
    .flush_last   (flush_last),
    .length_done  (length_done),
    .record_done  (record_done),
    .busy         (output_busy)
  );

  // Report idle to the top's clock gate
  always_ff @(posedge core_clk) begin
    if (reset) begin
      stat_idle <= 1'b0;
    end else begin
      stat_idle <= !word_pending && !(|buffer_busy) && !tile_valid && !(|merge_valid) && !encoder_busy && !output_busy;
    end
  end

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
