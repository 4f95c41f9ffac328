// Flush domain behind two flush gates

module flush_gate_link #(
  parameter bit STEP = 1'b0,
  parameter int RESET_CYCLES = 16
) (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         context_active,
  input  logic [3:0]   len_valid,
  input  logic [3:0]   len_units [4],
  input  logic [3:0]   flush_valid,
  input  logic [63:0]  flush_data [4],
  input  logic [2:0]   flush_units [4],
  input  logic [3:0]   flush_last,
  input  logic         merge_valid,
  input  logic [5:0]   merge_width_m1,
  input  logic [5:0]   merge_height_m1,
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
  input  logic         complete_slot,
  input  logic         axi_awready,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_awvalid,
  output logic         axi_wvalid
);

  // Core reset tree as in mbin_top
  logic       core_rst_sync_n;
  logic [2:0] region_rst_n;
  logic       east_rst_n;

  mbin_reset_tree #(
    .REGIONS (3)
  ) u_core_reset_tree (
    .clk        (clk),
    .region_clk ({3{clk}}),
    .rst_in_n   (core_rst_n),
    .rst_sync_n (core_rst_sync_n),
    .rst_out_n  (region_rst_n)
  );

  assign east_rst_n = region_rst_n[2];

  // Real flush gate and domain
  // The proof runs on one clock, so scripts/prove_flush_gate_reset.sh gives every flop behind each gate that gate's
  // enable.
  logic         real_flush_clk;
  logic         real_east_clk;
  logic [3:0]   real_len_ready;
  logic [3:0]   real_flush_ready;
  logic         real_merge_end;
  logic [14:0]  real_merge_units;
  logic         real_walk_valid;
  logic         real_table_valid;
  logic [127:0] real_table_data;
  logic         real_table_ready;
  logic         real_data_valid;
  logic [127:0] real_data_data;
  logic         real_data_ready;
  logic [31:0]  real_awaddr;
  logic [7:0]   real_awlen;
  logic [3:0]   real_awcache;
  logic [2:0]   real_awprot;
  logic         real_awvalid;
  logic [127:0] real_wdata;
  logic         real_wlast;
  logic         real_wvalid;
  logic         real_issue_end;
  logic         real_complete;
  logic         real_bresp_error;

  mbin_slice_clock u_real_clock (
    .clk            (clk),
    .slice_rst_n    (region_rst_n[1]),
    .rst_n          (east_rst_n),
    .scan_en        (1'b0),
    .slice_wake     (1'b0),
    .stat_idle      (4'hF),
    .context_active (context_active),
    .west_rst_n     (region_rst_n[0]),
    .sync_rst_n     (core_rst_sync_n),
    .data_wake      (1'b0),
    .crossing_wake  (1'b0),
    .bridge_busy    (1'b0),
    .slice_clk      (),
    .flush_clk      (real_flush_clk),
    .west_clk       (),
    .east_clk       (real_east_clk)
  );

  mbin_merge u_real_merge (
    .clk             (real_flush_clk),
    .rst_n           (east_rst_n),
    .len_valid       (len_valid),
    .len_units       (len_units),
    .len_ready       (real_len_ready),
    .flush_valid     (flush_valid),
    .flush_data      (flush_data),
    .flush_units     (flush_units),
    .flush_last      (flush_last),
    .flush_ready     (real_flush_ready),
    .merge_valid     (merge_valid),
    .merge_width_m1  (merge_width_m1),
    .merge_height_m1 (merge_height_m1),
    .merge_end       (real_merge_end),
    .merge_units     (real_merge_units),
    .walk_valid      (real_walk_valid),
    .table_valid     (real_table_valid),
    .table_data      (real_table_data),
    .table_ready     (real_table_ready),
    .data_valid      (real_data_valid),
    .data_data       (real_data_data),
    .data_ready      (real_data_ready)
  );

  mbin_axi_wr u_real_axi (
    .clk             (real_flush_clk),
    .rst_n           (east_rst_n),
    .axi_awaddr      (real_awaddr),
    .axi_awlen       (real_awlen),
    .axi_awcache     (real_awcache),
    .axi_awprot      (real_awprot),
    .axi_awvalid     (real_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (real_wdata),
    .axi_wlast       (real_wlast),
    .axi_wvalid      (real_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot),
    .issue_closed    (issue_closed),
    .issue_merged    (issue_merged),
    .issue_units     (issue_units),
    .issue_base      (issue_base),
    .issue_awcache   (issue_awcache),
    .issue_awprot    (issue_awprot),
    .issue_width_m1  (issue_width_m1),
    .issue_height_m1 (issue_height_m1),
    .issue_end       (real_issue_end),
    .walk_valid      (real_walk_valid),
    .walk_beats      (real_merge_units[14:3]),
    .complete_slot   (complete_slot),
    .complete        (real_complete),
    .bresp_error     (real_bresp_error),
    .table_valid     (real_table_valid),
    .table_data      (real_table_data),
    .table_ready     (real_table_ready),
    .data_valid      (real_data_valid),
    .data_data       (real_data_data),
    .data_ready      (real_data_ready)
  );

  // Changed flush gate and a second domain with the same inputs
  logic         changed_flush_clk;
  logic         changed_east_clk;
  logic [3:0]   changed_len_ready;
  logic [3:0]   changed_flush_ready;
  logic         changed_merge_end;
  logic [14:0]  changed_merge_units;
  logic         changed_walk_valid;
  logic         changed_table_valid;
  logic [127:0] changed_table_data;
  logic         changed_table_ready;
  logic         changed_data_valid;
  logic [127:0] changed_data_data;
  logic         changed_data_ready;
  logic [31:0]  changed_awaddr;
  logic [7:0]   changed_awlen;
  logic [3:0]   changed_awcache;
  logic [2:0]   changed_awprot;
  logic         changed_awvalid;
  logic [127:0] changed_wdata;
  logic         changed_wlast;
  logic         changed_wvalid;
  logic         changed_issue_end;
  logic         changed_complete;
  logic         changed_bresp_error;

  mbin_slice_clock_changed u_changed_clock (
    .clk            (clk),
    .slice_rst_n    (region_rst_n[1]),
    .rst_n          (east_rst_n),
    .scan_en        (1'b0),
    .slice_wake     (1'b0),
    .stat_idle      (4'hF),
    .context_active (context_active),
    .west_rst_n     (region_rst_n[0]),
    .sync_rst_n     (core_rst_sync_n),
    .data_wake      (1'b0),
    .crossing_wake  (1'b0),
    .bridge_busy    (1'b0),
    .slice_clk      (),
    .flush_clk      (changed_flush_clk),
    .west_clk       (),
    .east_clk       (changed_east_clk)
  );

  mbin_merge u_changed_merge (
    .clk             (changed_flush_clk),
    .rst_n           (east_rst_n),
    .len_valid       (len_valid),
    .len_units       (len_units),
    .len_ready       (changed_len_ready),
    .flush_valid     (flush_valid),
    .flush_data      (flush_data),
    .flush_units     (flush_units),
    .flush_last      (flush_last),
    .flush_ready     (changed_flush_ready),
    .merge_valid     (merge_valid),
    .merge_width_m1  (merge_width_m1),
    .merge_height_m1 (merge_height_m1),
    .merge_end       (changed_merge_end),
    .merge_units     (changed_merge_units),
    .walk_valid      (changed_walk_valid),
    .table_valid     (changed_table_valid),
    .table_data      (changed_table_data),
    .table_ready     (changed_table_ready),
    .data_valid      (changed_data_valid),
    .data_data       (changed_data_data),
    .data_ready      (changed_data_ready)
  );

  mbin_axi_wr u_changed_axi (
    .clk             (changed_flush_clk),
    .rst_n           (east_rst_n),
    .axi_awaddr      (changed_awaddr),
    .axi_awlen       (changed_awlen),
    .axi_awcache     (changed_awcache),
    .axi_awprot      (changed_awprot),
    .axi_awvalid     (changed_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (changed_wdata),
    .axi_wlast       (changed_wlast),
    .axi_wvalid      (changed_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot),
    .issue_closed    (issue_closed),
    .issue_merged    (issue_merged),
    .issue_units     (issue_units),
    .issue_base      (issue_base),
    .issue_awcache   (issue_awcache),
    .issue_awprot    (issue_awprot),
    .issue_width_m1  (issue_width_m1),
    .issue_height_m1 (issue_height_m1),
    .issue_end       (changed_issue_end),
    .walk_valid      (changed_walk_valid),
    .walk_beats      (changed_merge_units[14:3]),
    .complete_slot   (complete_slot),
    .complete        (changed_complete),
    .bresp_error     (changed_bresp_error),
    .table_valid     (changed_table_valid),
    .table_data      (changed_table_data),
    .table_ready     (changed_table_ready),
    .data_valid      (changed_data_valid),
    .data_data       (changed_data_data),
    .data_ready      (changed_data_ready)
  );

  assign axi_awvalid = real_awvalid;
  assign axi_wvalid = real_wvalid;

  // Domain outputs
  // Write data is compared only under axi_wvalid and the merged units only under merge_end, the only cycles in which
  // the AXI fabric and the batch context read them.
  logic outputs_equal;

  assign outputs_equal = (changed_len_ready == real_len_ready) && (changed_flush_ready == real_flush_ready)
    && (changed_merge_end == real_merge_end) && (changed_walk_valid == real_walk_valid)
    && (changed_issue_end == real_issue_end) && (changed_complete == real_complete)
    && (changed_bresp_error == real_bresp_error) && (changed_awvalid == real_awvalid)
    && (changed_wvalid == real_wvalid) && (changed_wlast == real_wlast) && (changed_awaddr == real_awaddr)
    && (changed_awlen == real_awlen) && (changed_awcache == real_awcache) && (changed_awprot == real_awprot)
    && (!real_merge_end || (changed_merge_units == real_merge_units))
    && (!real_wvalid || (changed_wdata == real_wdata));

  // Relation between the two domains
  // Every register that a later cycle can read must agree. A register without a reset that holds nothing live, such
  // as a FIFO entry outside the occupied window or a batch setting while no batch runs, may differ, because it is
  // written before it is read again. Each term is checked on its own, which keeps every solver call small.
`define SAME(path) (u_real_``path == u_changed_``path)
`define WHEN(condition, term) (!(condition) || (term))

  localparam logic [2:0] PLAN_IDLE = 3'd0;
  localparam logic [2:0] PLAN_BASE = 3'd3;
  localparam logic [2:0] PLAN_CARRY = 3'd4;
  localparam logic [2:0] PLAN_RUN = 3'd5;

  logic [2:0] plan;
  logic       planning;
  logic       placed;
  logic       running;

  assign plan = u_real_axi.plan_state;
  assign planning = (plan != PLAN_IDLE);
  assign placed = (plan == PLAN_CARRY) || (plan == PLAN_RUN);
  assign running = (plan == PLAN_RUN);

  // Receive FIFOs
  logic [6:0] len_fifo_facts [4];
  logic [6:0] data_fifo_facts [4];
  logic [3:0] fifo_layout [2];

  for (genvar i = 0; i < 4; i++) begin : g_fifo
    assign len_fifo_facts[i][0] = `SAME(merge.g_receive[i].u_len_fifo.land_valid)
      && `SAME(merge.g_receive[i].u_len_fifo.land_ready) && `SAME(merge.g_receive[i].u_len_fifo.land_data)
      && `SAME(merge.g_receive[i].u_len_fifo.read_ptr) && `SAME(merge.g_receive[i].u_len_fifo.write_ptr)
      && `SAME(merge.g_receive[i].u_len_fifo.count) && `SAME(merge.g_receive[i].u_len_fifo.in_ready);
    assign len_fifo_facts[i][1] = `WHEN(u_real_merge.g_receive[i].u_len_fifo.count != 3'd0,
      `SAME(merge.g_receive[i].u_len_fifo.head_held));
    assign len_fifo_facts[i][2] = `WHEN(u_real_merge.g_receive[i].u_len_fifo.count > 3'd1,
      `SAME(merge.g_receive[i].u_len_fifo.second_held));

    assign data_fifo_facts[i][0] = `SAME(merge.g_receive[i].u_data_fifo.land_valid)
      && `SAME(merge.g_receive[i].u_data_fifo.land_ready) && `SAME(merge.g_receive[i].u_data_fifo.land_data)
      && `SAME(merge.g_receive[i].u_data_fifo.read_ptr) && `SAME(merge.g_receive[i].u_data_fifo.write_ptr)
      && `SAME(merge.g_receive[i].u_data_fifo.count) && `SAME(merge.g_receive[i].u_data_fifo.in_ready);
    assign data_fifo_facts[i][1] = `WHEN(u_real_merge.g_receive[i].u_data_fifo.count != 3'd0,
      `SAME(merge.g_receive[i].u_data_fifo.head_held));
    assign data_fifo_facts[i][2] = `WHEN(u_real_merge.g_receive[i].u_data_fifo.count > 3'd1,
      `SAME(merge.g_receive[i].u_data_fifo.second_held));

    for (genvar k = 0; k < 4; k++) begin : g_entry
      assign len_fifo_facts[i][3 + k] = `WHEN({1'b0, 2'(2'(k) - u_real_merge.g_receive[i].u_len_fifo.read_ptr)}
        < u_real_merge.g_receive[i].u_len_fifo.count, `SAME(merge.g_receive[i].u_len_fifo.entry[k]));
      assign data_fifo_facts[i][3 + k] = `WHEN({1'b0, 2'(2'(k) - u_real_merge.g_receive[i].u_data_fifo.read_ptr)}
        < u_real_merge.g_receive[i].u_data_fifo.count, `SAME(merge.g_receive[i].u_data_fifo.entry[k]));
    end

    assign fifo_layout[0][i] = (u_real_merge.g_receive[i].u_len_fifo.write_ptr
      == u_real_merge.g_receive[i].u_len_fifo.read_ptr + u_real_merge.g_receive[i].u_len_fifo.count[1:0]);
    assign fifo_layout[1][i] = (u_real_merge.g_receive[i].u_data_fifo.write_ptr
      == u_real_merge.g_receive[i].u_data_fifo.read_ptr + u_real_merge.g_receive[i].u_data_fifo.count[1:0]);
  end

  // Merger
  logic [11:0] merge_facts;
  logic [15:0] table_slot_facts;
  logic [15:0] data_slot_facts;
  logic [15:0] order_slot_facts;
  logic        merge_layout;

  assign merge_facts = {
    `SAME(merge.active) && `SAME(merge.walk_done) && `SAME(merge.table_fill) && `SAME(merge.order_read)
      && `SAME(merge.order_write) && `SAME(merge.order_count) && `SAME(merge.data_fill),
    `WHEN(u_real_merge.active, `SAME(merge.width_m1) && `SAME(merge.height_m1)),
    `WHEN(u_real_merge.active, `SAME(merge.x) && `SAME(merge.a_row_end) && `SAME(merge.b_row_end)),
    `WHEN(u_real_merge.active, `SAME(merge.y) && `SAME(merge.a_last_row) && `SAME(merge.b_last_row)),
    `WHEN(u_real_merge.active, `SAME(merge.offset)),
    `WHEN(u_real_merge.active, `SAME(merge.table_write)),
    `WHEN(u_real_merge.active, `SAME(merge.table_half)),
    `WHEN(u_real_merge.active, `SAME(merge.data_write)),
    `WHEN(u_real_merge.active, `SAME(merge.data_half)),
    `WHEN(u_real_merge.active, `SAME(merge.units_in)),
    `WHEN(u_real_merge.order_count != 5'd0, `SAME(merge.order_head)),
    `WHEN(u_real_merge.order_count > 5'd1, `SAME(merge.order_second))
  };

  for (genvar k = 0; k < 16; k++) begin : g_slot
    assign table_slot_facts[k] = `WHEN(u_real_merge.active, `SAME(merge.table_slot[k]));
    assign data_slot_facts[k] = `WHEN(u_real_merge.active, `SAME(merge.data_slot[k]));
    assign order_slot_facts[k] = `WHEN({1'b0, 4'(4'(k) - u_real_merge.order_read)} < u_real_merge.order_count,
      `SAME(merge.order_slot[k]));
  end

  assign merge_layout = (u_real_merge.order_write == u_real_merge.order_read + u_real_merge.order_count[3:0]);

  // AXI master
  // The first data length of a merged batch is taken from the previous batch's count, and no burst uses it.
  logic [20:0] axi_facts;
  logic [3:0]  queue_facts;
  logic [7:0]  table_entry_facts;
  logic [3:0]  staged_entry_facts;
  logic        axi_layout;

  assign axi_facts = {
    `SAME(axi.plan_state) && `SAME(axi.table_go) && `SAME(axi.data_go) && `SAME(axi.plan_wait)
      && `SAME(axi.table_held) && `SAME(axi.data_beats),
    `SAME(axi.axi_awvalid) && `SAME(axi.axi_awaddr) && `SAME(axi.axi_awlen) && `SAME(axi.axi_awcache)
      && `SAME(axi.axi_awprot),
    `SAME(axi.wq_read) && `SAME(axi.wq_write) && `SAME(axi.wq_count),
    `SAME(axi.table_read) && `SAME(axi.table_select) && `SAME(axi.table_write) && `SAME(axi.table_count),
    `SAME(axi.w_beat) && `SAME(axi.skid_valid) && `SAME(axi.axi_wvalid) && `SAME(axi.axi_wlast),
    `SAME(axi.b_valid) && `SAME(axi.b_resp) && `SAME(axi.outstanding[0]) && `SAME(axi.outstanding[1])
      && `SAME(axi.finished),
    `SAME(axi.u_data_staging.ring_read) && `SAME(axi.u_data_staging.ring_write)
      && `SAME(axi.u_data_staging.ring_count) && `SAME(axi.u_data_staging.read_landing),
    `SAME(axi.u_data_staging.fifo_read) && `SAME(axi.u_data_staging.fifo_select)
      && `SAME(axi.u_data_staging.fifo_write) && `SAME(axi.u_data_staging.fifo_count),
    `WHEN(planning, `SAME(axi.multiplicand) && `SAME(axi.multiplier) && `SAME(axi.tiles)),
    `WHEN(planning, `SAME(axi.first_issued) && `SAME(axi.merged_delay)),
    `WHEN(placed || (plan == PLAN_BASE), `SAME(axi.table_beats)),
    `WHEN(placed, `SAME(axi.table_upper) && `SAME(axi.table_lower) && `SAME(axi.table_carry)),
    `WHEN(placed, `SAME(axi.table_left)),
    `WHEN(placed, `SAME(axi.data_upper) && `SAME(axi.data_lower) && `SAME(axi.data_carry)),
    `WHEN(placed, `SAME(axi.data_issued)),
    `WHEN(running, `SAME(axi.table_upper_next) && `SAME(axi.data_upper_next)),
    `WHEN(running, `SAME(axi.data_left) && `SAME(axi.data_end)),
    `WHEN(running, `SAME(axi.table_len)),
    `WHEN(running && (u_real_axi.data_go || !u_real_axi.merged_delay[0]), `SAME(axi.data_len)),
    `WHEN(u_real_axi.skid_valid, `SAME(axi.skid_data) && `SAME(axi.skid_last)),
    `WHEN(u_real_axi.axi_wvalid, `SAME(axi.axi_wdata))
  };

  for (genvar k = 0; k < 8; k++) begin : g_table_entry
    assign table_entry_facts[k] = `WHEN({1'b0, 3'(3'(k) - u_real_axi.table_read)} < u_real_axi.table_count,
      `SAME(axi.table_entry[k]));
  end

  for (genvar k = 0; k < 4; k++) begin : g_queue
    assign queue_facts[k] = `WHEN({1'b0, 2'(2'(k) - u_real_axi.wq_read)} < u_real_axi.wq_count,
      `SAME(axi.wq_source[k]) && `SAME(axi.wq_last_beat[k]));
    assign staged_entry_facts[k] = `WHEN({1'b0, 2'(2'(k) - u_real_axi.u_data_staging.fifo_read)}
      < u_real_axi.u_data_staging.fifo_count, `SAME(axi.u_data_staging.fifo_entry[k]));
  end

  always_comb begin
    axi_layout = (plan <= PLAN_RUN) && `WHEN(u_real_axi.table_go, running) && `WHEN(u_real_axi.data_go, running)
      && `WHEN(u_real_axi.merged_delay[1], u_real_axi.merged_delay[0])
      && (u_real_axi.wq_write == u_real_axi.wq_read + u_real_axi.wq_count[1:0])
      && (u_real_axi.table_write == u_real_axi.table_read + u_real_axi.table_count[2:0])
      && (u_real_axi.u_data_staging.fifo_write
        == u_real_axi.u_data_staging.fifo_read + u_real_axi.u_data_staging.fifo_count[1:0]);
    for (int g = 0; g < 4; g++) begin
      axi_layout &= (u_real_axi.table_select[g] == u_real_axi.table_read)
        && (u_real_axi.u_data_staging.fifo_select[g] == u_real_axi.u_data_staging.fifo_read);
    end
  end

  // Clock gates and the whole relation
  localparam int FACTS = 1 + 4 * 7 + 4 * 7 + 12 + 3 * 16 + 21 + 8 + 4 + 4 + 4 * 2 + 2;

  logic [FACTS-1:0] facts;

  assign facts = {`SAME(clock.context_seen), len_fifo_facts[0], len_fifo_facts[1], len_fifo_facts[2],
    len_fifo_facts[3], data_fifo_facts[0], data_fifo_facts[1], data_fifo_facts[2], data_fifo_facts[3],
    merge_facts, table_slot_facts, data_slot_facts, order_slot_facts, axi_facts, table_entry_facts, queue_facts,
    staged_entry_facts, fifo_layout[0], fifo_layout[1], merge_layout, axi_layout};

`undef WHEN
`undef SAME

  // Hold issue_merged while a batch is planned
  // The batch context clears a slot's merged flag only when the slot opens again, after the batch has completed.
  always_comb begin
    if (east_rst_n && planning && u_real_axi.merged_delay[0]) begin
      assume (issue_merged);
    end
  end

  if (!STEP) begin : g_release
    // Hold the core reset pin for its minimum length from any state
    // A longer reset ends with the same cycles from some other state, so it needs no check of its own.
    logic [5:0] cycle = 6'd0;
    logic       release_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (cycle != 6'd63) begin
        cycle <= cycle + 6'd1;
      end
      if (east_rst_n && (cycle >= 6'(RESET_CYCLES))) begin
        release_seen <= 1'b1;
      end
    end

    always_comb begin
      assume (core_rst_n == (cycle >= 6'(RESET_CYCLES)));
    end

    // Check both domains on the first cycle out of reset
    always_comb begin
      if (east_rst_n && (cycle >= 6'(RESET_CYCLES)) && !release_seen) begin
        assert (&facts);
      end
    end

    always_comb begin
      if (cycle == 6'(RESET_CYCLES + 3)) begin
        assert (release_seen || east_rst_n);
      end
    end
  end else begin : g_step
    // Step once out of reset from any related pair of states
    logic step_zero = 1'b1;

    always_ff @(posedge clk) begin
      step_zero <= 1'b0;
    end

    always_comb begin
      if (step_zero) begin
        assume (east_rst_n && (&facts));
      end
    end

    always_comb begin
      if (step_zero) begin
        assert (outputs_equal);
      end
    end

    for (genvar f = 0; f < FACTS; f++) begin : g_fact
      always_comb begin
        if (!step_zero && east_rst_n) begin
          assert (facts[f]);
        end
      end
    end
  end

endmodule
