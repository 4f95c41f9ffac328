// Context ready flag against a changed copy

module context_flag_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        prim_valid,
  input  logic [63:0] prim_data,
  input  logic        cfg_enable,
  input  logic [5:0]  cfg_width_m1,
  input  logic [5:0]  cfg_height_m1,
  input  logic [3:0]  cfg_awcache,
  input  logic [2:0]  cfg_awprot,
  input  logic [3:0]  bin_ready,
  input  logic [3:0]  stat_idle,
  input  logic        bridge_busy,
  input  logic        access_start,
  input  logic        access_we,
  input  logic [5:0]  access_index,
  input  logic [27:0] access_wdata,
  input  logic        merge_end,
  input  logic [14:0] merge_units,
  input  logic        walk_valid,
  input  logic        table_valid,
  input  logic        data_valid,
  input  logic        axi_awready,
  input  logic        axi_wready,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_awvalid,
  output logic        axi_wvalid,
  output logic        axi_wlast,
  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen
);
  logic        entry_ready;
  logic        slot_free;
  logic        open_event;
  logic        close_event;
  logic        open_fire;
  logic        close_fire;
  logic [5:0]  open_width_m1;
  logic [5:0]  open_height_m1;
  logic [3:0]  open_awcache;
  logic [2:0]  open_awprot;
  logic        slice_wake;
  logic [27:0] open_base;
  logic        batch_complete;
  logic        data_wake;
  logic        flush_clk;
  logic        west_clk;
  logic        east_clk;

  mbin_intake u_intake (
    .clk            (clk),
    .data_clk       (west_clk),
    .rst_n          (rst_n),
    .pin_rst_n      (1'b1),
    .prim_valid     (prim_valid),
    .prim_data      (prim_data),
    .prim_ready     (),
    .cfg_enable     (cfg_enable),
    .cfg_width_m1   (cfg_width_m1),
    .cfg_height_m1  (cfg_height_m1),
    .cfg_awcache    (cfg_awcache),
    .cfg_awprot     (cfg_awprot),
    .entry_ready    (entry_ready),
    .slot_free      (slot_free),
    .open_event     (open_event),
    .close_event    (close_event),
    .open_width_m1  (open_width_m1),
    .open_height_m1 (open_height_m1),
    .open_awcache   (open_awcache),
    .open_awprot    (open_awprot),
    .open_flag      (),
    .bin_ready      (bin_ready),
    .bin_valid      (),
    .bin_word       (),
    .slice_wake     (slice_wake),
    .data_wake      (data_wake)
  );

  always_ff @(posedge clk) begin
    open_fire <= open_event;
    close_fire <= close_event;
    slot_free <= batch_complete;
  end

  mbin_batch_table u_table (
    .clk          (east_clk),
    .rst_n        (rst_n),
    .open_fire    (open_fire),
    .entry_ready  (entry_ready),
    .open_base    (open_base),
    .next_entry   (),
    .entry_valid  (),
    .access_start (access_start),
    .access_we    (access_we),
    .access_index (access_index),
    .access_wdata (access_wdata),
    .access_done  (),
    .access_rdata ()
  );

  logic        context_active;
  logic        context_flushing;
  logic        merge_valid;
  logic        issue_valid;
  logic        issue_slot;
  logic        issue_closed;
  logic        issue_merged;
  logic [14:0] issue_units;
  logic [27:0] issue_base;
  logic [3:0]  issue_awcache;
  logic [2:0]  issue_awprot;
  logic [5:0]  issue_width_m1;
  logic [5:0]  issue_height_m1;
  logic        issue_end;
  logic        complete_slot;

  mbin_batch_context u_context (
    .clk              (east_clk),
    .rst_n            (rst_n),
    .open_fire        (open_fire),
    .close_fire       (close_fire),
    .cfg_width_m1     (open_width_m1),
    .cfg_height_m1    (open_height_m1),
    .cfg_awcache      (open_awcache),
    .cfg_awprot       (open_awprot),
    .table_base       (open_base),
    .context_active   (context_active),
    .context_flushing (context_flushing),
    .merge_valid      (merge_valid),
    .merge_width_m1   (),
    .merge_height_m1  (),
    .merge_end        (merge_end),
    .merge_units      (merge_units),
    .issue_valid      (issue_valid),
    .issue_slot       (issue_slot),
    .issue_closed     (issue_closed),
    .issue_merged     (issue_merged),
    .issue_units      (issue_units),
    .issue_base       (issue_base),
    .issue_awcache    (issue_awcache),
    .issue_awprot     (issue_awprot),
    .issue_width_m1   (issue_width_m1),
    .issue_height_m1  (issue_height_m1),
    .issue_end        (issue_end),
    .complete_slot    (complete_slot),
    .complete_units   (),
    .complete         (batch_complete)
  );

  logic changed_context_active;
  logic changed_context_flushing;
  logic changed_merge_valid;
  logic changed_issue_valid;
  logic changed_issue_slot;
  logic changed_issue_closed;
  logic changed_issue_merged;
  logic changed_complete_slot;

  // Drive a changed copy of the context with the same inputs
  // Only the real context drives the master, and the two share every register that the change leaves alone.
  mbin_batch_context_changed u_changed (
    .clk              (east_clk),
    .rst_n            (rst_n),
    .open_fire        (open_fire),
    .close_fire       (close_fire),
    .cfg_width_m1     (open_width_m1),
    .cfg_height_m1    (open_height_m1),
    .cfg_awcache      (open_awcache),
    .cfg_awprot       (open_awprot),
    .table_base       (open_base),
    .context_active   (changed_context_active),
    .context_flushing (changed_context_flushing),
    .merge_valid      (changed_merge_valid),
    .merge_width_m1   (),
    .merge_height_m1  (),
    .merge_end        (merge_end),
    .merge_units      (merge_units),
    .issue_valid      (changed_issue_valid),
    .issue_slot       (changed_issue_slot),
    .issue_closed     (changed_issue_closed),
    .issue_merged     (changed_issue_merged),
    .issue_units      (),
    .issue_base       (),
    .issue_awcache    (),
    .issue_awprot     (),
    .issue_width_m1   (),
    .issue_height_m1  (),
    .issue_end        (issue_end),
    .complete_slot    (changed_complete_slot),
    .complete_units   (),
    .complete         (batch_complete)
  );

  // Run the master, the contexts, the table and the intake's data registers behind their clock gates
  // The proof runs on one clock, so scripts/prove_context_flag.sh gives every flop behind a gate that gate's enable.
  // The bridge is left out, and its busy flag is a free input, so the east gate may also close in the middle of a
  // table access.
  mbin_slice_clock u_slice_clock (
    .clk            (clk),
    .west_rst_n     (rst_n),
    .slice_rst_n    (rst_n),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .slice_wake     (slice_wake),
    .stat_idle      (stat_idle),
    .context_active (context_active),
    .data_wake      (data_wake),
    .sync_rst_n     (rst_n),
    .crossing_wake  (open_event || open_fire || close_event || close_fire || batch_complete || slot_free),
    .bridge_busy    (bridge_busy),
    .slice_clk      (),
    .flush_clk      (flush_clk),
    .west_clk       (west_clk),
    .east_clk       (east_clk)
  );

  mbin_axi_wr u_axi_wr (
    .clk             (flush_clk),
    .rst_n           (rst_n),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awcache     (),
    .axi_awprot      (),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (),
    .axi_wlast       (axi_wlast),
    .axi_wvalid      (axi_wvalid),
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
    .issue_end       (issue_end),
    .walk_valid      (walk_valid),
    .walk_beats      (merge_units[14:3]),
    .complete_slot   (complete_slot),
    .complete        (batch_complete),
    .bresp_error     (),
    .table_valid     (table_valid),
    .table_data      ('0),
    .table_ready     (),
    .data_valid      (data_valid),
    .data_data       ('0),
    .data_ready      ()
  );

  // Hold every reset for its minimum length
  // The interface specification (Clocks and resets) sets 16 core_clk cycles for core_rst_n, and mbin_reset_tree
  // passes it to the west and east strips on the same edge, which make prove-reset-tree proves. Every trace begins
  // with a whole reset.
  logic       trace_start = 1'b1;
  logic [4:0] reset_cycles = 5'd0;

  always_ff @(posedge clk) begin
    trace_start <= 1'b0;
    if (rst_n) begin
      reset_cycles <= 5'd0;
    end else if (reset_cycles != 5'd16) begin
      reset_cycles <= reset_cycles + 5'd1;
    end
  end

  always_comb begin
    if (trace_start || ((reset_cycles != 5'd0) && (reset_cycles != 5'd16))) begin
      assume (!rst_n);
    end
  end

  // End a merge only on the merging slot
  // mbin_merge raises merge_end only while its batch is active, and make prove-order-queue proves that the merging
  // slot is then allocated and not yet merged, which is merge_valid.
  always_comb begin
    if (rst_n && merge_end) begin
      assume (merge_valid);
    end
  end

  // Check the slot pointers and flags that leave the contexts
  // The master reads issue_valid only while its plan is idle, and the outputs compared here reach the master, the
  // merger, the flush clock gate and STATUS in any cycle. With both checks a top built with the changed context
  // drives these units with the same inputs in every cycle, so every AXI output and every completion is that of the
  // real top. The captured settings are not compared, because their
  // lines are the same in both copies.
  always_comb begin
    if (rst_n) begin
      assert ((changed_context_active == context_active) && (changed_context_flushing == context_flushing)
        && (changed_merge_valid == merge_valid) && (changed_issue_slot == issue_slot)
        && (changed_issue_closed == issue_closed) && (changed_issue_merged == issue_merged)
        && (changed_complete_slot == complete_slot));
    end
  end

  // Check the ready flag that the master reads
  // plan_state is compared with 0, PLAN_IDLE, because the front end does not resolve the enum's names through the
  // hierarchy.
  always_comb begin
    if (rst_n && (u_axi_wr.plan_state == 3'd0)) begin
      assert (changed_issue_valid == issue_valid);
    end
  end
endmodule
