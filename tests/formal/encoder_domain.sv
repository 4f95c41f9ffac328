// Encoder domain against a second copy

module encoder_domain_link #(
  parameter bit STEP = 1'b0,
  parameter int RESET_CYCLES = 16,
  parameter int WINDOW = 8,
  parameter bit STUCK_ENABLE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slice_wake,
  input  logic [2:0]  stat_idle_other,
  input  logic [1:0]  cfg_slice,
  input  logic        bin_valid,
  input  logic [5:0]  bin_x_min,
  input  logic [5:0]  bin_x_max,
  input  logic [5:0]  bin_y_min,
  input  logic [5:0]  bin_y_max,
  input  logic        bin_hit,
  input  logic        bin_prim,
  input  logic        bin_close,
  input  logic [5:0]  bin_width_m1,
  input  logic [5:0]  bin_height_m1,
  input  logic        len_ready,
  input  logic        flush_ready,
  output logic        len_valid,
  output logic [3:0]  len_units,
  output logic        flush_valid,
  output logic [63:0] flush_data,
  output logic [2:0]  flush_units,
  output logic        flush_last,
  output logic        stat_idle
);

  // Release the slice's reset as the top does
  logic       core_rst_sync_n;
  logic [2:0] region_rst_n;

  mbin_reset_tree #(
    .REGIONS (3)
  ) u_core_reset_tree (
    .clk        (clk),
    .region_clk ({3{clk}}),
    .rst_in_n   (rst_n),
    .rst_sync_n (core_rst_sync_n),
    .rst_out_n  (region_rst_n)
  );

  // Clock the slice through the top's slice gate
  // The slice sits at index 1, as u_slice1 does in mbin_top. The other slices' idle flags are free.
  logic [3:0] slice_clk;
  logic       slice_clock;

  mbin_slice_clock u_slice_clock (
    .clk            (clk),
    .slice_rst_n    (region_rst_n[1]),
    .rst_n          (region_rst_n[2]),
    .scan_en        (1'b0),
    .slice_wake     (slice_wake),
    .stat_idle      ({stat_idle_other[2:1], stat_idle, stat_idle_other[0]}),
    .context_active (1'b0),
    .slice_clk      (slice_clk),
    .flush_clk      ()
  );

  assign slice_clock = slice_clk[1];

  mbin_slice u_slice (
    .core_clk      (slice_clock),
    .core_rst_n    (region_rst_n[1]),
    .cfg_slice     (cfg_slice),
    .bin_valid     (bin_valid),
    .bin_ready     (),
    .bin_x_min     (bin_x_min),
    .bin_x_max     (bin_x_max),
    .bin_y_min     (bin_y_min),
    .bin_y_max     (bin_y_max),
    .bin_hit       (bin_hit),
    .bin_prim      (bin_prim),
    .bin_close     (bin_close),
    .bin_width_m1  (bin_width_m1),
    .bin_height_m1 (bin_height_m1),
    .len_valid     (len_valid),
    .len_ready     (len_ready),
    .len_units     (len_units),
    .flush_valid   (flush_valid),
    .flush_ready   (flush_ready),
    .flush_data    (flush_data),
    .flush_units   (flush_units),
    .flush_last    (flush_last),
    .stat_idle     (stat_idle),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      ()
  );

  // Clock the copy through a gate of its own
  // With STUCK_ENABLE the gate's enable is a register that loads 1 on every slice edge, as encoder_clock_on does
  // when its reset term is stuck active. Otherwise the gate takes the slice's encoder_clock_on, which is also what
  // a changed slice would compute, because its inputs are the same whenever the two domains agree.
  logic copy_clock;
  logic copy_enable;

  if (STUCK_ENABLE) begin : g_stuck
    always_ff @(posedge slice_clock) begin
      copy_enable <= 1'b1;
    end
  end else begin : g_shared
    assign copy_enable = u_slice.encoder_clock_on;
  end

  mbin_clock_gate_copy u_copy_gate (
    .clk         (slice_clock),
    .enable      (copy_enable),
    .test_enable (1'b0),
    .gclk        (copy_clock)
  );

  // Drive the copy of the encoder and its output buffers as the slice drives its own
  logic         copy_length_valid;
  logic [3:0]   copy_length_units;
  logic         copy_record_valid;
  logic         copy_record_drop;
  logic [3:0]   copy_record_units;
  logic [127:0] copy_record;
  logic         copy_encoder_busy;
  logic         copy_len_valid;
  logic [3:0]   copy_len_units;
  logic         copy_flush_valid;
  logic [63:0]  copy_flush_data;
  logic [2:0]   copy_flush_units;
  logic         copy_flush_last;
  logic         copy_length_done;
  logic         copy_record_done;
  logic         copy_output_busy;

  mbin_run_encoder_copy u_copy_encoder (
    .clk          (copy_clock),
    .reset        (u_slice.reset),
    .word_valid   (|u_slice.word_valid),
    .word         (u_slice.word_valid[0] ? u_slice.buf0_word : u_slice.buf1_word),
    .length_valid (copy_length_valid),
    .length_units (copy_length_units),
    .record_valid (copy_record_valid),
    .record_drop  (copy_record_drop),
    .record_units (copy_record_units),
    .record       (copy_record),
    .busy         (copy_encoder_busy)
  );

  mbin_flush_output u_copy_output (
    .clk          (copy_clock),
    .reset        (u_slice.reset),
    .length_valid (copy_length_valid),
    .length_units (copy_length_units),
    .record_valid (copy_record_valid),
    .record_units (copy_record_units),
    .record       (copy_record),
    .len_valid    (copy_len_valid),
    .len_ready    (len_ready),
    .len_units    (copy_len_units),
    .flush_valid  (copy_flush_valid),
    .flush_ready  (flush_ready),
    .flush_data   (copy_flush_data),
    .flush_units  (copy_flush_units),
    .flush_last   (copy_flush_last),
    .length_done  (copy_length_done),
    .record_done  (copy_record_done),
    .busy         (copy_output_busy)
  );

  // Give each gate's flops the enable that its latch passes
  // The proof runs on one clock. The proof scripts turn every flop behind a gate into a flop on clk that loads only
  // when the load signal of its gate here is high, which is the value that the latch holds at the next edge. The
  // signals are taken at the kit cell's pins, so a changed gate wrapper is seen as it is.
  (* keep *) logic slice_load;
  (* keep *) logic encoder_load;
  (* keep *) logic buffer0_load;
  (* keep *) logic buffer1_load;
  (* keep *) logic copy_load;

  assign slice_load = u_slice_clock.g_slice_gate[1].u_gate.u_icg.ENA || u_slice_clock.g_slice_gate[1].u_gate.u_icg.SE;
  assign encoder_load = slice_load && (u_slice.u_encoder_gate.u_icg.ENA || u_slice.u_encoder_gate.u_icg.SE);
  assign buffer0_load = slice_load && (u_slice.u_buf0_gate.u_icg.ENA || u_slice.u_buf0_gate.u_icg.SE);
  assign buffer1_load = slice_load && (u_slice.u_buf1_gate.u_icg.ENA || u_slice.u_buf1_gate.u_icg.SE);
  assign copy_load = slice_load && (u_copy_gate.u_icg.ENA || u_copy_gate.u_icg.SE);

  // Compare the slice pins
  // The merger takes units, last flag and data only with their valid, so they are compared only then.
  logic pins_equal;

  always_comb begin
    pins_equal = (copy_len_valid == len_valid) && (copy_flush_valid == flush_valid);
    if (len_valid && (copy_len_units != len_units)) begin
      pins_equal = 1'b0;
    end
    if (flush_valid && ((copy_flush_units != flush_units) || (copy_flush_last != flush_last)
        || (copy_flush_data != flush_data))) begin
      pins_equal = 1'b0;
    end
  end

  // Compare what the rest of the slice reads
  // The scheduler's credits, the encoder gate's enable and stat_idle take these only out of the slice's reset.
  logic reads_equal;

  assign reads_equal = (copy_record_drop == u_slice.record_drop) && (copy_length_done == u_slice.length_done)
    && (copy_record_done == u_slice.record_done) && (copy_encoder_busy == u_slice.encoder_busy)
    && (copy_output_busy == u_slice.output_busy);

  // Compare the two domains stage by stage
  // Each encoder stage holds the same data while its valid flag is set, and each queue holds the same entries from
  // its read pointer up to its count. The write pointer must lead the read pointer by the count, or a push would
  // bring a stale entry into that range.
  logic       stages_equal;
  logic [2:0] length_offset;
  logic [2:0] record_offset;

  always_comb begin
    length_offset = '0;
    record_offset = '0;
    stages_equal = pins_equal
      && (u_copy_encoder.word_stage_valid == u_slice.u_encoder.word_stage_valid)
      && (u_copy_encoder.count_valid == u_slice.u_encoder.count_valid)
      && (u_copy_encoder.select_valid == u_slice.u_encoder.select_valid)
      && (u_copy_output.second_half == u_slice.u_output.second_half)
      && (u_copy_output.u_length_queue.write_ptr == u_slice.u_output.u_length_queue.write_ptr)
      && (u_copy_output.u_length_queue.read_ptr == u_slice.u_output.u_length_queue.read_ptr)
      && (u_copy_output.u_length_queue.count == u_slice.u_output.u_length_queue.count)
      && (u_copy_output.u_record_queue.write_ptr == u_slice.u_output.u_record_queue.write_ptr)
      && (u_copy_output.u_record_queue.read_ptr == u_slice.u_output.u_record_queue.read_ptr)
      && (u_copy_output.u_record_queue.count == u_slice.u_output.u_record_queue.count)
      && (u_slice.u_output.u_length_queue.write_ptr
        == 3'(u_slice.u_output.u_length_queue.read_ptr + u_slice.u_output.u_length_queue.count))
      && (u_slice.u_output.u_record_queue.write_ptr
        == 3'(u_slice.u_output.u_record_queue.read_ptr + u_slice.u_output.u_record_queue.count));
    if (u_slice.u_encoder.word_stage_valid && (u_copy_encoder.word_stage != u_slice.u_encoder.word_stage)) begin
      stages_equal = 1'b0;
    end
    if (u_slice.u_encoder.count_valid && ((u_copy_encoder.count_word != u_slice.u_encoder.count_word)
        || (u_copy_encoder.count_starts != u_slice.u_encoder.count_starts)
        || (u_copy_encoder.count_ends != u_slice.u_encoder.count_ends))) begin
      stages_equal = 1'b0;
    end
    if (u_slice.u_encoder.select_valid && ((u_copy_encoder.select_units != u_slice.u_encoder.select_units)
        || (u_copy_encoder.select_word != u_slice.u_encoder.select_word)
        || (u_copy_encoder.select_start_chunk != u_slice.u_encoder.select_start_chunk)
        || (u_copy_encoder.select_start_rank != u_slice.u_encoder.select_start_rank)
        || (u_copy_encoder.select_end_chunk != u_slice.u_encoder.select_end_chunk)
        || (u_copy_encoder.select_end_rank != u_slice.u_encoder.select_end_rank)
        || (u_copy_encoder.select_start_byte != u_slice.u_encoder.select_start_byte)
        || (u_copy_encoder.select_end_byte != u_slice.u_encoder.select_end_byte))) begin
      stages_equal = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      length_offset = 3'(i) - u_slice.u_output.u_length_queue.read_ptr;
      record_offset = 3'(i) - u_slice.u_output.u_record_queue.read_ptr;
      if (({1'b0, length_offset} < u_slice.u_output.u_length_queue.count)
          && (u_copy_output.u_length_queue.entries[i] != u_slice.u_output.u_length_queue.entries[i])) begin
        stages_equal = 1'b0;
      end
      if (({1'b0, record_offset} < u_slice.u_output.u_record_queue.count)
          && (u_copy_output.u_record_queue.entries[i] != u_slice.u_output.u_record_queue.entries[i])) begin
        stages_equal = 1'b0;
      end
    end
  end

  // Hold the slice's domain idle while its gate is closed
  // The gate closes only after a cycle with no final tile, no word, and every flag and count of the domain clear.
  // The bank writers then hold no word either, so an edge that only the copy sees leaves its flags clear. A stuck
  // enable must also have loaded its 1.
  logic gate_idle;

  assign gate_idle = (!STUCK_ENABLE || copy_enable) && (u_slice.encoder_clock_on
    || (!u_slice.u_encoder.word_stage_valid && !u_slice.u_encoder.count_valid && !u_slice.u_encoder.select_valid
      && !u_slice.len_valid && (u_slice.u_output.u_length_queue.count == 4'd0) && !u_slice.flush_valid
      && (u_slice.u_output.u_record_queue.count == 4'd0) && !(|u_slice.word_valid)));

  if (!STEP) begin : g_release
    // Hold the pin reset for RESET_CYCLES cycles from any state
    // A later fall of the pin is held to the end of the window, which is shorter than any reset.
    logic [5:0] cycle = 6'd0;
    logic       fell_again = 1'b0;
    logic       reset_seen = 1'b0;
    logic       released = 1'b0;

    always_ff @(posedge clk) begin
      if (cycle != 6'd63) begin
        cycle <= cycle + 6'd1;
      end
      if ((cycle > 6'(RESET_CYCLES)) && !rst_n) begin
        fell_again <= 1'b1;
      end
      if ((cycle >= 6'd2) && u_slice.reset) begin
        reset_seen <= 1'b1;
      end
      if (reset_seen && !u_slice.reset) begin
        released <= 1'b1;
      end
    end

    always_comb begin
      if ((cycle < 6'(RESET_CYCLES)) || fell_again) begin
        assume (!rst_n);
      end
      if (cycle == 6'(RESET_CYCLES)) begin
        assume (rst_n);
      end
    end

    // Check both domains where the slice's own reset falls
    // The region reset is low from the second cycle until this reset ends, so the first fall of a slice reset seen
    // from the third cycle on is the fall of this reset. The window must reach it whenever the pin stays released.
    always_comb begin
      if (reset_seen && !u_slice.reset && !released) begin
        assert (stages_equal);
        assert (reads_equal);
        assert (gate_idle);
      end
      if ((cycle == 6'(RESET_CYCLES + WINDOW)) && !fell_again) begin
        assert (released || (reset_seen && !u_slice.reset));
      end
    end
  end else begin : g_step
    // Let each encoder stage's logic follow only from its registers
    // The proof script cuts the outputs of this logic into free values in both encoders, after checking on its own
    // that both compute them alike from equal registers. Equal registers must then give equal values here.
    always_comb begin
      if (u_copy_encoder.word_stage == u_slice.u_encoder.word_stage) begin
        assume ((u_copy_encoder.chunk_starts == u_slice.u_encoder.chunk_starts)
          && (u_copy_encoder.chunk_ends == u_slice.u_encoder.chunk_ends));
      end
      if ((u_copy_encoder.count_word == u_slice.u_encoder.count_word)
          && (u_copy_encoder.count_starts == u_slice.u_encoder.count_starts)
          && (u_copy_encoder.count_ends == u_slice.u_encoder.count_ends)) begin
        assume ((u_copy_encoder.length_units == u_slice.u_encoder.length_units)
          && (u_copy_encoder.start_chunk == u_slice.u_encoder.start_chunk)
          && (u_copy_encoder.start_rank == u_slice.u_encoder.start_rank)
          && (u_copy_encoder.start_byte == u_slice.u_encoder.start_byte)
          && (u_copy_encoder.end_chunk == u_slice.u_encoder.end_chunk)
          && (u_copy_encoder.end_rank == u_slice.u_encoder.end_rank)
          && (u_copy_encoder.end_byte == u_slice.u_encoder.end_byte));
      end
      if ((u_copy_encoder.select_units == u_slice.u_encoder.select_units)
          && (u_copy_encoder.select_word == u_slice.u_encoder.select_word)
          && (u_copy_encoder.select_start_chunk == u_slice.u_encoder.select_start_chunk)
          && (u_copy_encoder.select_start_rank == u_slice.u_encoder.select_start_rank)
          && (u_copy_encoder.select_end_chunk == u_slice.u_encoder.select_end_chunk)
          && (u_copy_encoder.select_end_rank == u_slice.u_encoder.select_end_rank)
          && (u_copy_encoder.select_start_byte == u_slice.u_encoder.select_start_byte)
          && (u_copy_encoder.select_end_byte == u_slice.u_encoder.select_end_byte)) begin
        assume (u_copy_encoder.record == u_slice.u_encoder.record);
      end
    end

    // Take one step from any state in which the domains agree
    // Out of reset the stage comparison must hold again after the edge. In reset only the pins are read, so only
    // they must hold.
    logic first = 1'b1;
    logic in_reset;

    always_ff @(posedge clk) begin
      first <= 1'b0;
      in_reset <= u_slice.reset;
    end

    always_comb begin
      if (first) begin
        assume (gate_idle);
        if (u_slice.reset) begin
          assume (pins_equal);
        end else begin
          assume (stages_equal);
          assert (reads_equal);
        end
      end else begin
        assert (gate_idle);
        if (in_reset) begin
          assert (pins_equal);
        end else begin
          assert (stages_equal);
        end
      end
    end
  end

endmodule
