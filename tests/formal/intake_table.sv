// The intake, the batch table and the batch context across the strips, for the proof that every open finds its
// table entry valid and its context slot free
//
// The assertions are the table's and the context's own. The open, the close, the table's flag and the completion
// pass the same registers as in mbin_top, and one reset serves both strips, since mbin_reset_tree releases them on
// the same edge. The AXI master's completion is free, but only for the oldest allocated slot, as the master
// completes batches in order and only those that it has issued.

module intake_table_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        prim_valid,
  input  logic [63:0] prim_data,
  input  logic        cfg_enable,
  input  logic [5:0]  cfg_width_m1,
  input  logic [5:0]  cfg_height_m1,
  input  logic        batch_complete,
  input  logic        merge_end,
  input  logic [14:0] merge_units,
  input  logic        issue_end,
  input  logic [3:0]  bin_ready,
  input  logic        access_start,
  input  logic        access_we,
  input  logic [5:0]  access_index,
  input  logic [27:0] access_wdata,
  output logic        prim_ready,
  output logic [5:0]  next_entry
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
  logic        open_flag;
  logic [3:0]  bin_valid;
  logic [38:0] bin_word [4];
  logic        slice_wake;
  logic [27:0] open_base;
  logic [63:0] entry_valid;
  logic        access_done;
  logic [27:0] access_rdata;

  mbin_intake u_intake (
    .clk            (clk),
    .rst_n          (rst_n),
    .pin_rst_n      (1'b1),
    .prim_valid     (prim_valid),
    .prim_data      (prim_data),
    .prim_ready     (prim_ready),
    .cfg_enable     (cfg_enable),
    .cfg_width_m1   (cfg_width_m1),
    .cfg_height_m1  (cfg_height_m1),
    .cfg_awcache    (4'd0),
    .cfg_awprot     (3'd0),
    .entry_ready    (entry_ready),
    .slot_free      (slot_free),
    .open_event     (open_event),
    .close_event    (close_event),
    .open_width_m1  (open_width_m1),
    .open_height_m1 (open_height_m1),
    .open_awcache   (open_awcache),
    .open_awprot    (open_awprot),
    .open_flag      (open_flag),
    .bin_ready      (bin_ready),
    .bin_valid      (bin_valid),
    .bin_word       (bin_word),
    .slice_wake     (slice_wake)
  );

  always_ff @(posedge clk) begin
    open_fire <= open_event;
    close_fire <= close_event;
    slot_free <= batch_complete;
  end

  mbin_batch_table u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .open_fire    (open_fire),
    .entry_ready  (entry_ready),
    .open_base    (open_base),
    .next_entry   (next_entry),
    .entry_valid  (entry_valid),
    .access_start (access_start),
    .access_we    (access_we),
    .access_index (access_index),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  logic        context_active;
  logic        context_flushing;
  logic        merge_valid;
  logic [5:0]  merge_width_m1;
  logic [5:0]  merge_height_m1;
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
  logic        complete_slot;
  logic [14:0] complete_units;

  mbin_batch_context u_context (
    .clk              (clk),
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
    .merge_width_m1   (merge_width_m1),
    .merge_height_m1  (merge_height_m1),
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
    .complete_units   (complete_units),
    .complete         (batch_complete)
  );

  // Check that every context slot is counted once: free in the intake, on its way, or allocated
  logic [2:0] slots_counted;

  assign slots_counted = 3'(u_intake.context_credits) + 3'(open_event) + 3'(open_fire) + 3'(u_context.allocated[0])
    + 3'(u_context.allocated[1]) + 3'(slot_free) + 3'(u_intake.slot_freed);

  always_comb begin
    if (rst_n && u_intake.rst_n) begin
      assert (slots_counted == 3'd2);
    end
  end

  // Check that the context's slots are taken and freed in turn
  always_comb begin
    if (rst_n) begin
      assert ((u_context.open_slot == u_context.complete_slot) == (u_context.allocated[0] == u_context.allocated[1]));
      assert ((u_context.allocated == 2'b00) || u_context.allocated[u_context.complete_slot]);
    end
  end

  // The master's completion is low while reset holds its registers clear
  always_comb begin
    if (!rst_n) begin
      assume (!batch_complete);
    end else if (batch_complete) begin
      assume (u_context.allocated[u_context.complete_slot]);
    end
  end
endmodule
