// Mataro-BIN top level

module mbin_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [63:0]  prim_data,

  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_we,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,

  input  logic         scan_en,
  // Inputs of the top chains are read only once the chains are stitched
  // verilator lint_off UNUSEDSIGNAL
  input  logic [87:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [87:0]  scan_out
);

  // Resets
  // The core reset is released in each region, the west strip, the slices and their gates, and the east strip,
  // from a register of its own.
  logic       core_rst_sync_n;
  logic [2:0] region_rst_n;
  logic       west_rst_n;
  logic       slice_rst_n;
  logic       east_rst_n;
  logic       reg_rst_sync_n;

  logic       east_clk;

  mbin_reset_tree #(
    .REGIONS (3)
  ) u_core_reset_tree (
    .clk        (core_clk),
    .region_clk ({east_clk, core_clk, core_clk}),
    .rst_in_n   (core_rst_n),
    .rst_sync_n (core_rst_sync_n),
    .rst_out_n  (region_rst_n)
  );

  assign west_rst_n = region_rst_n[0];
  assign slice_rst_n = region_rst_n[1];
  assign east_rst_n = region_rst_n[2];

  mbin_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .rst_out_n (reg_rst_sync_n)
  );

  // Clock gating
  logic [3:0] slice_clk;
  logic       flush_clk;
  logic       west_clk;
  logic [3:0] stat_idle;
  logic       slice_wake;
  logic       context_active;
  logic       data_wake;
  logic       crossing_wake;
  logic       bridge_busy;

  mbin_slice_clock u_slice_clock (
    .clk            (core_clk),
    .west_rst_n     (west_rst_n),
    .slice_rst_n    (slice_rst_n),
    .rst_n          (east_rst_n),
    .scan_en        (scan_en),
    .sync_rst_n     (core_rst_sync_n),
    .slice_wake     (slice_wake),
    .stat_idle      (stat_idle),
    .context_active (context_active),
    .data_wake      (data_wake),
    .crossing_wake  (crossing_wake),
    .bridge_busy    (bridge_busy),
    .slice_clk      (slice_clk),
    .flush_clk      (flush_clk),
    .west_clk       (west_clk),
    .east_clk       (east_clk)
  );

  // Intake events, taken again in the east strip
  // The intake sends the open, the close and its batch flag from registers, and these registers take them again
  // here, a cycle later, so that nothing but repeaters lies on the way across. The completion that frees a context
  // slot goes back the same way. None has a reset, which would draw it towards the reset's register: each takes a
  // register that reset clears, so each is clear a cycle later. The batch flag passes a second register, so that
  // STATUS shows it change on the edge where the batch context takes the open or the close. They run on the east clock,
  // and each opens the east gate for every edge on which it changes.
  // An open or a close reaches the batch context, and so STATUS, three edges after the edge where its word is taken
  // at the port (the pin register, the intake's event register and the crossing register). A batch's last write
  // response frees its context slot on the edge after the one where the response is taken (the write master's
  // response register, then the slot), two edges sooner. STATUS therefore shows the slot of a completed batch as
  // flushing for two more edges (slot_free, then status_free), so that each event reaches every STATUS field three
  // edges after its port edge and a read returns a state that held at the ports.
  logic        open_event;
  logic        close_event;
  logic        open_flag;
  logic        open_fire;
  logic        close_fire;
  logic        open_seen;
  logic        open_status;
  logic        slot_free;
  logic        status_free;
  logic        batch_complete;

  always_ff @(posedge east_clk) begin
    open_fire <= open_event;
    close_fire <= close_event;
    open_seen <= open_flag;
    open_status <= open_seen;
    slot_free <= batch_complete;
    status_free <= slot_free;
  end

  assign crossing_wake = open_event || open_fire || close_event || close_fire || (open_flag != open_seen)
    || (open_seen != open_status) || batch_complete || slot_free || status_free;

  // Registers and bridge
  logic        bridge_req;
  logic        bridge_ack;
  logic        hold_we;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        csr_ack_reg;
  logic        access_start;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        cfg_enable;
  logic [5:0]  cfg_width_m1;
  logic [5:0]  cfg_height_m1;
  logic [3:0]  cfg_awcache;
  logic [2:0]  cfg_awprot;
  logic [14:0] complete_units;
  logic        bresp_error;
  logic        context_flushing;
  logic        status_flushing;
  logic [5:0]  next_entry;
  logic [63:0] entry_valid;
  logic        table_start;
  logic        table_we;
  logic [5:0]  table_index;
  logic [27:0] table_wdata;
  logic        table_done;
  logic [27:0] table_rdata;

  mbin_csr_bridge_reg u_bridge_reg (
    .clk        (reg_clk),
    .rst_n      (reg_rst_sync_n),
    .csr_req    (csr_req),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack_reg),
    .csr_rdata  (csr_rdata),
    .bridge_req (bridge_req),
    .hold_we    (hold_we),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .bridge_ack (bridge_ack),
    .core_rdata (access_rdata)
  );

  mbin_csr_bridge_core u_bridge_core (
    .clk          (core_clk),
    .gated_clk    (east_clk),
    .rst_n        (east_rst_n),
    .bridge_req   (bridge_req),
    .hold_we      (hold_we),
    .hold_addr    (hold_addr),
    .hold_wdata   (hold_wdata),
    .bridge_ack   (bridge_ack),
    .access_start (access_start),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .busy         (bridge_busy)
  );

  // Flushing as STATUS shows it
  assign status_flushing = context_flushing || slot_free || status_free;

  mbin_csr u_csr (
    .clk            (east_clk),
    .rst_n          (east_rst_n),
    .access_start   (access_start),
    .access_we      (access_we),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .cfg_enable     (cfg_enable),
    .cfg_width_m1   (cfg_width_m1),
    .cfg_height_m1  (cfg_height_m1),
    .cfg_awcache    (cfg_awcache),
    .cfg_awprot     (cfg_awprot),
    .batch_complete (batch_complete),
    .complete_units (complete_units),
    .bresp_error    (bresp_error),
    .batch_open     (open_status),
    .batch_flushing (status_flushing),
    .next_entry     (next_entry),
    .entry_valid    (entry_valid),
    .table_start    (table_start),
    .table_we       (table_we),
    .table_index    (table_index),
    .table_wdata    (table_wdata),
    .table_done     (table_done),
    .table_rdata    (table_rdata)
  );

  // Batch table and context
  logic [5:0]  open_width_m1;
  logic [5:0]  open_height_m1;
  logic [3:0]  open_awcache;
  logic [2:0]  open_awprot;
  logic        entry_ready;
  logic [27:0] open_base;
  logic        merge_valid;
  logic [5:0]  merge_width_m1;
  logic [5:0]  merge_height_m1;
  logic        merge_end;
  logic [14:0] merge_units;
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

  mbin_batch_table u_table_control (
    .clk           (east_clk),
    .rst_n         (east_rst_n),
    .open_fire     (open_fire),
    .entry_ready   (entry_ready),
    .open_base     (open_base),
    .next_entry    (next_entry),
    .entry_valid   (entry_valid),
    .access_start  (table_start),
    .access_we     (table_we),
    .access_index  (table_index),
    .access_wdata  (table_wdata),
    .access_done   (table_done),
    .access_rdata  (table_rdata)
  );

  mbin_batch_context u_batch_context (
    .clk              (east_clk),
    .rst_n            (east_rst_n),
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

  // Intake and broadcast
  logic [3:0]  bin_ready;
  logic [3:0]  bin_valid;
  logic [38:0] bin_word [4];

  mbin_intake u_intake (
    .clk            (core_clk),
    .data_clk       (west_clk),
    .rst_n          (west_rst_n),
    .pin_rst_n      (core_rst_n),
    .prim_valid     (prim_valid),
    .prim_data      (prim_data),
    .prim_ready     (prim_ready),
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
    .open_flag      (open_flag),
    .bin_ready      (bin_ready),
    .bin_valid      (bin_valid),
    .bin_word       (bin_word),
    .slice_wake     (slice_wake),
    .data_wake      (data_wake)
  );

  // Slices
  logic [3:0]  len_valid;
  logic [3:0]  len_ready;
  logic [3:0]  len_units [4];
  logic [3:0]  flush_valid;
  logic [3:0]  flush_ready;
  logic [63:0] flush_data [4];
  logic [2:0]  flush_units [4];
  logic [3:0]  flush_last;

  mbin_slice u_slice0 (
    .core_clk      (slice_clk[0]),
    .core_rst_n    (slice_rst_n),
    .cfg_slice     (2'd0),
    .bin_valid     (bin_valid[0]),
    .bin_ready     (bin_ready[0]),
    .bin_x_min     (bin_word[0][38:33]),
    .bin_x_max     (bin_word[0][32:27]),
    .bin_y_min     (bin_word[0][26:21]),
    .bin_y_max     (bin_word[0][20:15]),
    .bin_hit       (bin_word[0][14]),
    .bin_prim      (bin_word[0][13]),
    .bin_close     (bin_word[0][12]),
    .bin_width_m1  (bin_word[0][11:6]),
    .bin_height_m1 (bin_word[0][5:0]),
    .len_valid     (len_valid[0]),
    .len_ready     (len_ready[0]),
    .len_units     (len_units[0]),
    .flush_valid   (flush_valid[0]),
    .flush_ready   (flush_ready[0]),
    .flush_data    (flush_data[0]),
    .flush_units   (flush_units[0]),
    .flush_last    (flush_last[0]),
    .stat_idle     (stat_idle[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:0]),
    .scan_out      (scan_out[15:0])
  );

  mbin_slice u_slice1 (
    .core_clk      (slice_clk[1]),
    .core_rst_n    (slice_rst_n),
    .cfg_slice     (2'd1),
    .bin_valid     (bin_valid[1]),
    .bin_ready     (bin_ready[1]),
    .bin_x_min     (bin_word[1][38:33]),
    .bin_x_max     (bin_word[1][32:27]),
    .bin_y_min     (bin_word[1][26:21]),
    .bin_y_max     (bin_word[1][20:15]),
    .bin_hit       (bin_word[1][14]),
    .bin_prim      (bin_word[1][13]),
    .bin_close     (bin_word[1][12]),
    .bin_width_m1  (bin_word[1][11:6]),
    .bin_height_m1 (bin_word[1][5:0]),
    .len_valid     (len_valid[1]),
    .len_ready     (len_ready[1]),
    .len_units     (len_units[1]),
    .flush_valid   (flush_valid[1]),
    .flush_ready   (flush_ready[1]),
    .flush_data    (flush_data[1]),
    .flush_units   (flush_units[1]),
    .flush_last    (flush_last[1]),
    .stat_idle     (stat_idle[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:16]),
    .scan_out      (scan_out[31:16])
  );

  mbin_slice u_slice2 (
    .core_clk      (slice_clk[2]),
    .core_rst_n    (slice_rst_n),
    .cfg_slice     (2'd2),
    .bin_valid     (bin_valid[2]),
    .bin_ready     (bin_ready[2]),
    .bin_x_min     (bin_word[2][38:33]),
    .bin_x_max     (bin_word[2][32:27]),
    .bin_y_min     (bin_word[2][26:21]),
    .bin_y_max     (bin_word[2][20:15]),
    .bin_hit       (bin_word[2][14]),
    .bin_prim      (bin_word[2][13]),
    .bin_close     (bin_word[2][12]),
    .bin_width_m1  (bin_word[2][11:6]),
    .bin_height_m1 (bin_word[2][5:0]),
    .len_valid     (len_valid[2]),
    .len_ready     (len_ready[2]),
    .len_units     (len_units[2]),
    .flush_valid   (flush_valid[2]),
    .flush_ready   (flush_ready[2]),
    .flush_data    (flush_data[2]),
    .flush_units   (flush_units[2]),
    .flush_last    (flush_last[2]),
    .stat_idle     (stat_idle[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:32]),
    .scan_out      (scan_out[47:32])
  );

  mbin_slice u_slice3 (
    .core_clk      (slice_clk[3]),
    .core_rst_n    (slice_rst_n),
    .cfg_slice     (2'd3),
    .bin_valid     (bin_valid[3]),
    .bin_ready     (bin_ready[3]),
    .bin_x_min     (bin_word[3][38:33]),
    .bin_x_max     (bin_word[3][32:27]),
    .bin_y_min     (bin_word[3][26:21]),
    .bin_y_max     (bin_word[3][20:15]),
    .bin_hit       (bin_word[3][14]),
    .bin_prim      (bin_word[3][13]),
    .bin_close     (bin_word[3][12]),
    .bin_width_m1  (bin_word[3][11:6]),
    .bin_height_m1 (bin_word[3][5:0]),
    .len_valid     (len_valid[3]),
    .len_ready     (len_ready[3]),
    .len_units     (len_units[3]),
    .flush_valid   (flush_valid[3]),
    .flush_ready   (flush_ready[3]),
    .flush_data    (flush_data[3]),
    .flush_units   (flush_units[3]),
    .flush_last    (flush_last[3]),
    .stat_idle     (stat_idle[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[63:48]),
    .scan_out      (scan_out[63:48])
  );


  // Flush merger and AXI master, on the gated flush clock
  logic         table_valid;
  logic [127:0] table_data;
  logic         table_ready;
  logic         data_valid;
  logic [127:0] data_data;
  logic         data_ready;
  logic         walk_valid;
  logic         axi_awvalid_reg;
  logic         axi_wvalid_reg;

  mbin_merge u_merge (
    .clk             (flush_clk),
    .rst_n           (east_rst_n),
    .len_valid       (len_valid),
    .len_units       (len_units),
    .len_ready       (len_ready),
    .flush_valid     (flush_valid),
    .flush_data      (flush_data),
    .flush_units     (flush_units),
    .flush_last      (flush_last),
    .flush_ready     (flush_ready),
    .merge_valid     (merge_valid),
    .merge_width_m1  (merge_width_m1),
    .merge_height_m1 (merge_height_m1),
    .merge_end       (merge_end),
    .merge_units     (merge_units),
    .walk_valid      (walk_valid),
    .table_valid     (table_valid),
    .table_data      (table_data),
    .table_ready     (table_ready),
    .data_valid      (data_valid),
    .data_data       (data_data),
    .data_ready      (data_ready)
  );

  mbin_axi_wr u_axi_wr (
    .clk             (flush_clk),
    .rst_n           (east_rst_n),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awcache     (axi_awcache),
    .axi_awprot      (axi_awprot),
    .axi_awvalid     (axi_awvalid_reg),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wlast       (axi_wlast),
    .axi_wvalid      (axi_wvalid_reg),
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
    .bresp_error     (bresp_error),
    .table_valid     (table_valid),
    .table_data      (table_data),
    .table_ready     (table_ready),
    .data_valid      (data_valid),
    .data_data       (data_data),
    .data_ready      (data_ready)
  );

  // Port handshakes
  // The synchronous-reset flops behind these ports clear only at the next
  // edge, so each is also held low by the asynchronously asserted reset.
  // It is taken from a flop of its own instead of the synchronizer, whose
  // output fans out to every control flop. The flop is on the flush clock
  // beside the AXI registers, because its only rise comes on the edge that
  // releases the east strip, which the flush gate passes.
  (* keep *) logic east_rst_done;

  always_ff @(posedge flush_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      east_rst_done <= 1'b0;
    end else begin
      east_rst_done <= core_rst_sync_n;
    end
  end

  assign axi_awvalid = axi_awvalid_reg && east_rst_done;
  assign axi_wvalid = axi_wvalid_reg && east_rst_done;
  assign axi_bready = east_rst_done;
  assign csr_ack = csr_ack_reg && reg_rst_sync_n;

  assign axi_awsize = 3'd4;
  assign axi_awburst = 2'b01;
  assign axi_wstrb = 16'hFFFF;

  // Top chains are tied low until stitching
  assign scan_out[87:64] = 24'd0;

endmodule
