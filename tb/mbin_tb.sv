// Mataro-BIN top-level testbench

`timescale 1ns / 1ps

module mbin_tb;

  import mbin_model_pkg::*;
  import mbin_tb_pkg::*;

  localparam real REG_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;

  real core_period;
  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;

  logic         prim_valid;
  logic         prim_ready;
  logic [63:0]  prim_data;

  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;

  logic         csr_req;
  logic         csr_ack;
  logic         csr_we;
  logic [7:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic [31:0]  csr_rdata;

  logic         scan_en;
  logic [87:0]  scan_in;
  logic [87:0]  scan_out;

  mbin_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .prim_valid  (prim_valid),
    .prim_ready  (prim_ready),
    .prim_data   (prim_data),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .csr_req     (csr_req),
    .csr_ack     (csr_ack),
    .csr_we      (csr_we),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  mbin_prim_driver u_prim (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .valid (prim_valid),
    .data  (prim_data),
    .ready (prim_ready)
  );

  mbin_axi_slave u_axi (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awcache (axi_awcache),
    .awprot  (axi_awprot),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready)
  );

  mbin_csr_driver u_csr (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .req   (csr_req),
    .we    (csr_we),
    .addr  (csr_addr),
    .wdata (csr_wdata),
    .ack   (csr_ack),
    .rdata (csr_rdata)
  );

  // Clocks
  initial begin
    core_period = 1.0;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Offset reg_clk so that its edges never meet core_clk edges
  initial begin
    reg_clk = 1'b0;
    #3.3;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // Count core cycles between edges so that every process reads one value
  longint core_cycle;
  initial core_cycle = 0;
  always @(negedge core_clk) begin
    core_cycle = core_cycle + 1;
    board.cycle = core_cycle;
  end

  function automatic real cycle_ns(longint cycle);
    return (real'(cycle) + 0.5) * core_period;
  endfunction

  // Port rules around the resets
  int core_low_edges;
  int core_high_edges;
  int reg_low_edges;
  initial begin
    core_low_edges = 0;
    core_high_edges = 0;
    reg_low_edges = 0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (core_low_edges >= 1 && (prim_ready || axi_awvalid || axi_wvalid || axi_bready))
        board.fail($sformatf("core reset held: prim_ready %b awvalid %b wvalid %b bready %b, expected all low",
                             prim_ready, axi_awvalid, axi_wvalid, axi_bready));
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      if (core_high_edges < 2 && (prim_ready || axi_awvalid || axi_wvalid || axi_bready))
        board.fail($sformatf("edge %0d after core reset release: prim_ready %b awvalid %b wvalid %b bready %b before the synchronizer released",
                             core_high_edges, prim_ready, axi_awvalid, axi_wvalid, axi_bready));
      if (core_high_edges >= 8 && axi_bready !== 1'b1)
        board.fail("axi_bready is not high out of reset");
      core_low_edges <= 0;
      core_high_edges <= core_high_edges + 1;
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      if (reg_low_edges >= 1 && csr_ack) board.fail("csr_ack high while reg_rst_n is asserted");
      reg_low_edges <= reg_low_edges + 1;
    end else begin
      reg_low_edges <= 0;
    end
  end

  // Run control
  string test_name;
  int unsigned seed;
  real watchdog_ns;
  bit finishing;

  task automatic finish_run();
    if (finishing) return;
    finishing = 1'b1;
    $display("mbin_tb: %s done at %0.1f ns, %0d batches completed, %0d words taken, %0d errors",
             test_name, $realtime, board.completed.size(), board.words_accepted, board.errors);
    if (board.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Stop a run that hangs or makes no progress
  initial begin
    int last_activity;
    int idle_checks;
    last_activity = 0;
    idle_checks = 0;
    watchdog_ns = 300000.0;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        board.fail($sformatf("watchdog: run still going at %0.0f ns", $realtime));
        finish_run();
      end
      if (u_axi.beat_count + u_axi.response_count + u_prim.accepted + u_csr.transfers != last_activity) begin
        last_activity = u_axi.beat_count + u_axi.response_count + u_prim.accepted + u_csr.transfers;
        idle_checks = 0;
      end else if (!board.idle() || u_prim.queued() > 0) begin
        idle_checks++;
        if (idle_checks >= 40) begin
          board.fail($sformatf("watchdog: no handshake for 40 us with %0d batches pending and %0d words queued",
                               board.pending_batches(), u_prim.queued()));
          finish_run();
        end
      end
    end
  end

  // Register access
  task automatic csr_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit completed;
    u_csr.transfer(1'b1, address, data, unused, completed);
    if (!completed) board.fail($sformatf("write of 0x%02h did not complete", address));
  endtask

  task automatic csr_read(bit [7:0] address, output bit [31:0] data);
    bit completed;
    u_csr.transfer(1'b0, address, '0, data, completed);
    if (!completed) board.fail($sformatf("read of 0x%02h did not complete", address));
  endtask

  task automatic csr_expect(bit [7:0] address, bit [31:0] expected, bit [31:0] mask, string name);
    bit [31:0] value;
    csr_read(address, value);
    if ((value & mask) != (expected & mask))
      board.fail($sformatf("%s (0x%02h) reads 0x%08h, expected 0x%08h under mask 0x%08h", name, address, value,
                           expected, mask));
  endtask

  // Batch table
  bit [27:0] base_written [64];

  bit aligned_bases;

  // Spread batches over memory, most of them across a 4 KB boundary
  function automatic bit [27:0] fresh_base(int entry);
    bit [31:0] address;
    address = 32'h0100_0000 + 32'(entry) * 32'h0004_0000;
    if (!aligned_bases) address += 32'(random_range(0, 255)) * 32'h10;
    return address[31:4];
  endfunction

  task automatic program_entry(int entry);
    base_written[entry] = fresh_base(entry);
    csr_write(REG_BATCH_BASE + 8'(entry), {4'h0, base_written[entry]});
  endtask

  task automatic program_entries(int first, int count);
    for (int i = 0; i < count; i++) program_entry((first + i) % 64);
  endtask

  // Renew every entry that a batch has used
  task automatic renew_table();
    for (int i = 0; i < 64; i++) begin
      if (board.entries[i].valid == 0 && !board.entries[i].pending) program_entry(i);
    end
  endtask

  task automatic set_screen(int width, int height);
    csr_write(REG_SCREEN, screen_value(width, height));
  endtask

  // Program size, attributes, table entries and enable
  task automatic bring_up(int width, int height, int first_entry, int entries);
    set_screen(width, height);
    csr_write(REG_AXI_ATTR, {25'h0, 3'(random_range(0, 7)), 4'(random_range(0, 15))});
    program_entries(first_entry, entries);
    csr_write(REG_CTRL, 32'h1);
  endtask

  // Primitive words
  function automatic bit [63:0] random_box(int width, int height, int max_size);
    int box_width;
    int box_height;
    int x;
    int y;
    box_width = random_range(1, max_size);
    box_height = random_range(1, max_size);
    x = random_range(1 - box_width, width - 1);
    y = random_range(1 - box_height, height - 1);
    if (chance(3)) x = width + random_range(0, 40);
    if (chance(3)) y = -box_height - random_range(0, 9000);
    if (chance(2)) return prim_word(x + 2, x, y, y + box_height - 1);
    return prim_word(x, x + box_width - 1, y, y + box_height - 1);
  endfunction

  // Even primitives cover the screen and odd ones don't, so every tile gets many runs
  function automatic bit [63:0] dense_box(int index, int width, int height);
    if (index % 2 == 0) return prim_word(-1 - random_range(0, 3), width + random_range(0, 3), -random_range(0, 2),
                                         height - 1 + random_range(0, 2));
    if (chance(50)) return prim_word(width, width + 3, 0, height - 1);
    return random_box(width, height, 3);
  endfunction

  function automatic bit [63:0] with_close(bit [63:0] word);
    word[63] = 1'b1;
    return word;
  endfunction

  typedef enum int {CLOSE_ON_LAST, CLOSE_BARE, CLOSE_AUTOMATIC, CLOSE_NONE} close_style_t;
  typedef enum int {BOX_RANDOM, BOX_DENSE, BOX_FULL} box_kind_t;

  // Queue one batch of count primitives
  task automatic queue_batch(int width, int height, int count, close_style_t style, box_kind_t kind,
                             int max_size = 4, int gap = 0);
    bit [63:0] word;
    for (int i = 0; i < count; i++) begin
      case (kind)
        BOX_DENSE: word = dense_box(i, width, height);
        BOX_FULL: word = i % 2 == 0 ? prim_word(0, width - 1, 0, height - 1) : prim_word(width, width, 0, 0);
        default: word = random_box(width, height, max_size);
      endcase
      if (i == count - 1 && style == CLOSE_ON_LAST) word = with_close(word);
      u_prim.push(word, i == 0 ? 0 : gap);
    end
    if (style == CLOSE_BARE || (count == 0 && style != CLOSE_NONE)) u_prim.push(close_word(), gap);
  endtask

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while ((u_prim.queued() > 0 || prim_valid) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (u_prim.queued() > 0 || prim_valid) begin
      board.fail($sformatf("%0d primitive words still queued after %0d cycles", u_prim.queued(), limit));
      finish_run();
    end
  endtask

  task automatic wait_done(int target, int limit);
    int waited;
    waited = 0;
    while (board.done_count < target && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (board.done_count < target) begin
      board.fail($sformatf("only %0d of %0d batches completed within %0d cycles", board.done_count, target, limit));
      finish_run();
    end
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((!board.idle() || u_prim.queued() > 0 || prim_valid) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!board.idle() || u_prim.queued() > 0) begin
      board.fail($sformatf("not idle after %0d cycles: %0d batches pending, batch open %0d, %0d words queued",
                           limit, board.pending_batches(), board.batch_open(), u_prim.queued()));
      finish_run();
    end
  endtask

  // Read the status registers against the bench's own count
  task automatic check_counters(string where);
    bit [63:0] known;
    bit [63:0] flags;
    bit [31:0] low;
    bit [31:0] high;
    csr_expect(REG_DONE_COUNT, 32'(board.done_count), '1, {where, ": DONE_COUNT"});
    csr_expect(REG_LAST_LENGTH, 32'(board.last_length), 32'hFFFF, {where, ": LAST_LENGTH"});
    csr_expect(REG_ERROR, {30'h0, board.expect_screen_error, board.expect_bresp_error}, 32'h3, {where, ": ERROR"});
    csr_expect(REG_STATUS, 32'(board.next_entry), 32'h33F, {where, ": STATUS"});
    flags = board.expected_valid_flags(known);
    csr_read(REG_TABLE_VALID_LO, low);
    csr_read(REG_TABLE_VALID_HI, high);
    if ((({high, low} ^ flags) & known) != 0)
      board.fail($sformatf("%s: TABLE_VALID reads 0x%08h_%08h, expected 0x%08h_%08h on known bits 0x%016h", where,
                           high, low, flags[63:32], flags[31:0], known));
  endtask

  task automatic clear_errors();
    csr_write(REG_ERROR, 32'h3);
    board.expect_bresp_error = 1'b0;
    board.expect_screen_error = 1'b0;
  endtask

  // Resets
  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    u_prim.drop();
    u_prim.clear();
    board.core_reset();
    if (u_csr.write_active) board.core_reset_during_write(u_csr.active_address, u_csr.active_data);
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    #(core_period * 0.2);
    assert_core_reset();
    repeat (cycles) @(posedge core_clk);
    release_core_reset();
  endtask

  task automatic reg_reset_pulse(int cycles);
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // Figures
  function automatic real merge_rate(int first_record, int last_record, output longint start_cycle,
                                     output longint end_cycle);
    longint columns;
    columns = 0;
    for (int i = first_record; i <= last_record; i++) columns += board.completed[i].merge_columns;
    start_cycle = board.completed[first_record].open_cycle;
    end_cycle = board.completed[last_record].done_cycle;
    return real'(columns) / real'(end_cycle - start_cycle);
  endfunction

  task automatic progress(string message);
    $display("[%0t] %s: %s (%0d batches done, %0d errors)", $time, test_name, message, board.completed.size(),
             board.errors);
  endtask

  // Sustained workload
  task automatic test_workload();
    int first;
    int count;
    real rate;
    longint start_cycle;
    longint end_cycle;
    real idle_start;

    count = 5;
    watchdog_ns = 60000.0;
    bring_up(64, 32, 0, count + 1);
    u_axi.no_stalls();
    progress("programmed 64 x 32, streaming batches");

    first = board.completed.size();
    for (int b = 0; b < count; b++) queue_batch(64, 32, 128, CLOSE_AUTOMATIC, BOX_RANDOM, 4);
    wait_done(board.done_count + count, 40000);
    drain(1000);

    rate = merge_rate(first, first + count - 1, start_cycle, end_cycle);
    $display("FIGURE merge_rate %0.3f", rate);
    $display("FIGURE workload_start_ns %0d", longint'(cycle_ns(start_cycle)));
    $display("FIGURE workload_end_ns %0d", longint'(cycle_ns(end_cycle)));
    if (rate < 2.0) board.fail($sformatf("merge_rate %0.3f is below 2.0 (%0d cycles for %0d batches)", rate,
                                          end_cycle - start_cycle, count));

    // Hold the block idle with clocks running
    idle_start = cycle_ns(end_cycle) + 200.0;
    while ($realtime < idle_start) @(posedge core_clk);
    progress("idle window");
    #2100;
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_start + 2000.0));
    check_counters("after workload");
  endtask

  // Flush latency
  int worst_latency;

  task automatic latency_batch(int width, int height, int count, close_style_t style);
    bit [63:0] word;
    int record;
    int latency;
    int merge_wait;
    int groups;

    drain(20000);
    record = board.completed.size();

    // Primitives except the closing word, even ones dense on tiles 0 to 6 in raster order
    for (int i = 0; i < count; i++) begin
      if (i % 2 == 0) word = prim_word(0, 6, 0, 6 / width);
      else word = prim_word(random_range(0, width - 1), width - 1, 1, random_range(1, height - 1));
      if (i == count - 1) begin
        if (style == CLOSE_ON_LAST) word = with_close(word);
        if (style != CLOSE_BARE) begin
          groups = (count - 1 + 31) / 32;
          merge_wait = groups * ((width + 1) / 2) * ((height + 1) / 2) + 80;
          wait_sent(10000);
          wait_cycles(merge_wait);
        end
      end
      u_prim.push(word);
    end
    if (style == CLOSE_BARE) begin
      groups = (count + 31) / 32;
      wait_sent(10000);
      wait_cycles(groups * ((width + 1) / 2) * ((height + 1) / 2) + 80);
      u_prim.push(close_word());
    end
    wait_done(record + 1, 20000);

    latency = int'(board.completed[record].first_w_cycle - board.completed[record].close_cycle);
    $display("  %0dx%0d, %0d primitives, %s: flush latency %0d cycles", width, height, count,
             style == CLOSE_BARE ? "bare close" : style == CLOSE_AUTOMATIC ? "automatic close" : "close on last",
             latency);
    if (latency > worst_latency) worst_latency = latency;
  endtask

  task automatic test_latency();
    int sizes [6] = '{1, 31, 32, 33, 100, 128};
    watchdog_ns = 150000.0;
    worst_latency = 0;
    bring_up(8, 4, 0, 16);
    u_axi.no_stalls();
    progress("8 x 4 screen");
    foreach (sizes[i]) begin
      latency_batch(8, 4, sizes[i], sizes[i] == 128 ? CLOSE_AUTOMATIC : CLOSE_ON_LAST);
      if (sizes[i] != 128) latency_batch(8, 4, sizes[i], CLOSE_BARE);
    end
    set_screen(9, 3);
    progress("9 x 3 screen");
    latency_batch(9, 3, 32, CLOSE_BARE);
    latency_batch(9, 3, 100, CLOSE_ON_LAST);
    set_screen(64, 32);
    progress("64 x 32 screen");
    latency_batch(64, 32, 33, CLOSE_ON_LAST);
    latency_batch(64, 32, 128, CLOSE_AUTOMATIC);
    renew_table();
    set_screen(1, 8);
    progress("1 x 8 screen");
    latency_batch(1, 8, 16, CLOSE_ON_LAST);
    latency_batch(1, 8, 33, CLOSE_BARE);
    set_screen(1, 64);
    progress("1 x 64 screen");
    latency_batch(1, 64, 100, CLOSE_ON_LAST);
    set_screen(2, 8);
    progress("2 x 8 screen");
    latency_batch(2, 8, 32, CLOSE_BARE);
    set_screen(3, 8);
    progress("3 x 8 screen");
    latency_batch(3, 8, 40, CLOSE_ON_LAST);
    $display("FIGURE flush_latency %0d", worst_latency);
    if (worst_latency > 20) board.fail($sformatf("flush latency %0d cycles is above 20", worst_latency));
    check_counters("after latency batches");
  endtask

  // Run-length records whose run edges crowd into single bytes
  function automatic bit [127:0] short_runs(int runs);
    bit [127:0] word;
    int position;
    word = '0;
    position = random_range(0, 48);
    for (int r = 0; r < runs; r++) begin
      int length;
      length = random_range(1, 3);
      for (int b = 0; b < length; b++) begin
        word[position] = 1'b1;
        position++;
      end
      position += random_range(1, 3);
    end
    return word;
  endfunction

  // Tile (0, 0) of a 2 x 2 screen follows the word, the other tiles take random boxes
  task automatic queue_pattern_batch(bit [127:0] word);
    int count;
    count = 1;
    for (int k = 0; k < 128; k++) if (word[k]) count = k + 1;
    count = random_range(count, 128);
    for (int k = 0; k < count; k++) begin
      bit [63:0] box;
      if (word[k]) box = prim_word(0, random_range(0, 1), 0, random_range(0, 1));
      else begin
        case (random_range(0, 3))
          0: box = prim_word(1, 1, 0, random_range(0, 1));
          1: box = prim_word(0, 1, 1, 1);
          2: box = prim_word(2, 5, 0, 1);
          default: box = prim_word(1, 0, 0, 1);
        endcase
      end
      if (k == count - 1 && count < 128) box = with_close(box);
      u_prim.push(box);
    end
  endtask

  task automatic test_run_edges();
    // Give each column pair four runs in its own byte, then three behind a run in the byte below
    progress("run edges packed into one byte, every byte");
    set_screen(32, 2);
    for (int k = 0; k < 128; k++) begin
      if (k % 2 == 0) u_prim.push(prim_word(2 * (k / 8), 2 * (k / 8) + 1, 0, 1));
      else u_prim.push(prim_word(32, 33, 0, 1));
    end
    for (int k = 0; k < 128; k++) begin
      case (k % 8)
        1, 3, 5: u_prim.push(prim_word(2 * (k / 8), 2 * (k / 8) + 1, 0, 1));
        7: u_prim.push(prim_word(2 * (k / 8) + 2, 2 * (k / 8) + 3, 0, 1));
        default: u_prim.push(prim_word(5, 4, 0, 1));
      endcase
    end
    drain(10000);
    renew_table();

    // Short runs and gaps at random places, one to eight runs
    progress("short runs at random places");
    set_screen(2, 2);
    for (int b = 0; b < 24; b++) begin
      queue_pattern_batch(short_runs(random_range(1, 8)));
      if (b % 8 == 7) begin
        drain(10000);
        renew_table();
      end
    end
  endtask

  // Screen sizes
  task automatic test_screens();
    int widths [12] = '{1, 64, 1, 64, 64, 32, 63, 33, 2, 3, 17, 5};
    int heights [12] = '{1, 1, 64, 16, 32, 64, 31, 31, 2, 1, 30, 64};
    int bad_widths [4] = '{64, 63, 34, 40};
    int bad_heights [4] = '{64, 33, 64, 60};
    int record;
    bit [31:0] value;

    watchdog_ns = 250000.0;
    u_axi.no_stalls();

    // A size write while the next batch waits on its table entry
    progress("SCREEN write while a batch waits on its entry");
    bring_up(12, 6, 0, 1);
    queue_batch(12, 6, 32, CLOSE_BARE, BOX_DENSE);
    u_prim.push(random_box(12, 6, 3));
    wait_done(1, 5000);
    wait_cycles(50);
    if (board.batch_open()) board.fail("a batch opened on an entry that was never written");
    set_screen(7, 9);
    program_entry(1);
    queue_batch(7, 9, 5, CLOSE_ON_LAST, BOX_RANDOM);
    drain(5000);
    if (board.completed[1].width != 7)
      board.fail("a batch that waited on its entry did not take the size in force when it opened");
    renew_table();
    board.response_delay_max = 3;

    // Every size at the limits, two batches each
    foreach (widths[i]) begin
      progress($sformatf("screen %0d x %0d", widths[i], heights[i]));
      set_screen(widths[i], heights[i]);
      queue_batch(widths[i], heights[i], random_range(1, 127), CLOSE_ON_LAST, BOX_RANDOM,
                  widths[i] > heights[i] ? widths[i] / 3 + 2 : heights[i] / 3 + 2);
      queue_batch(widths[i], heights[i], 128, CLOSE_AUTOMATIC, BOX_RANDOM, 5);
      drain(30000);
      renew_table();
    end

    // Sizes that break the rule are ignored and flagged
    foreach (bad_widths[i]) begin
      csr_write(REG_SCREEN, screen_value(bad_widths[i], bad_heights[i]) | 32'hFFFF_C0C0);
      csr_expect(REG_SCREEN, screen_value(widths[11], heights[11]), 32'h3F3F, "SCREEN after a bad write");
      csr_expect(REG_ERROR, 32'h2, 32'h3, "ERROR after a bad SCREEN write");
      csr_write(REG_ERROR, 32'h1);
      csr_expect(REG_ERROR, 32'h2, 32'h3, "ERROR.SCREEN after writing 1 to BRESP only");
      clear_errors();
      csr_expect(REG_ERROR, 32'h0, 32'h3, "ERROR after clearing");
    end
    queue_batch(5, 64, 40, CLOSE_ON_LAST, BOX_RANDOM, 6);
    drain(10000);

    // A screen write lands at every cycle of a flush
    progress("SCREEN writes across a flush");
    set_screen(8, 8);
    board.response_delay_max = 0;
    for (int k = 0; k < 120; k++) begin
      int width;
      int height;
      width = k % 2 == 0 ? 8 : 6;
      height = k % 2 == 0 ? 8 : 10;
      queue_batch(width, height, 32 + k % 3, CLOSE_NONE, BOX_DENSE);
      wait_sent(1000);
      wait_cycles(60);

      // Step the close against reg_clk so that the write lands one cycle later each time
      @(posedge reg_clk);
      wait_cycles(9 - k % 10);
      u_prim.push(close_word());
      wait_sent(100);
      wait_cycles(10 * (k / 10));
      set_screen(k % 2 == 0 ? 6 : 8, k % 2 == 0 ? 10 : 8);
      drain(5000);
      renew_table();
    end

    // A size write while the next batch is open keeps that batch's size
    progress("SCREEN write while a batch is open behind a flush");
    set_screen(12, 6);
    queue_batch(12, 6, 32, CLOSE_BARE, BOX_DENSE);
    u_prim.push(random_box(12, 6, 4));
    wait_sent(1000);
    if (!board.batch_open()) board.fail("the second batch did not open behind the first");
    set_screen(7, 9);
    queue_batch(12, 6, 20, CLOSE_ON_LAST, BOX_RANDOM);
    queue_batch(7, 9, 10, CLOSE_ON_LAST, BOX_RANDOM);
    drain(10000);
    record = board.completed.size();
    if (board.completed[record - 2].width != 12 || board.completed[record - 1].width != 7)
      board.fail("batches around a SCREEN write did not take the size in force when they opened");

    // A size write acknowledged in the cycle before the first primitive
    progress("SCREEN write just before a batch opens");
    for (int k = 0; k < 4; k++) begin
      fork
        csr_write(REG_SCREEN, screen_value(k % 2 == 0 ? 13 : 4, k % 2 == 0 ? 3 : 11));
        begin
          wait (csr_ack === 1'b1);
          u_prim.push(random_box(k % 2 == 0 ? 13 : 4, k % 2 == 0 ? 3 : 11, 3));
          u_prim.offer_now();
        end
      join
      queue_batch(k % 2 == 0 ? 13 : 4, k % 2 == 0 ? 3 : 11, 9, CLOSE_ON_LAST, BOX_RANDOM);
      drain(5000);
      record = board.completed.size();
      if (board.completed[record - 1].width != (k % 2 == 0 ? 13 : 4))
        board.fail("a batch opened after a SCREEN write was acknowledged did not take the new size");
    end

    // A size write that meets the opening: either size is accepted
    progress("SCREEN write meeting a batch opening");
    for (int k = 0; k < 12; k++) begin
      fork
        set_screen(k % 2 == 0 ? 8 : 5, k % 2 == 0 ? 5 : 8);
        begin
          wait (csr_req === 1'b1);
          wait_cycles(k * 4);
          queue_batch(8, 5, 6, CLOSE_ON_LAST, BOX_RANDOM);
        end
      join
      drain(5000);
      renew_table();
    end
    test_run_edges();
    check_counters("after screen sizes");
  endtask

  // Short batches after full ones in the same buffer, and right after reset
  task automatic test_short_batches();
    int sizes [6] = '{0, 1, 31, 32, 33, 127};
    watchdog_ns = 200000.0;
    bring_up(16, 8, 0, 24);
    u_axi.no_stalls();
    foreach (sizes[i]) begin
      progress($sformatf("%0d primitives behind two full batches", sizes[i]));
      queue_batch(16, 8, 128, CLOSE_AUTOMATIC, BOX_FULL);
      queue_batch(16, 8, 128, CLOSE_AUTOMATIC, BOX_DENSE);
      queue_batch(16, 8, sizes[i], sizes[i] % 2 == 0 ? CLOSE_BARE : CLOSE_ON_LAST, BOX_RANDOM, 6);
      drain(20000);
    end

    progress("close right after an automatic close");
    queue_batch(16, 8, 128, CLOSE_AUTOMATIC, BOX_FULL);
    u_prim.push(close_word());
    queue_batch(16, 8, 3, CLOSE_ON_LAST, BOX_RANDOM);
    drain(20000);

    progress("bare close with no batch open");
    wait_cycles(300);
    u_prim.push(close_word());
    drain(5000);
    check_counters("after short batches");

    foreach (sizes[i]) begin
      progress($sformatf("%0d primitives as the first batch after reset", sizes[i]));
      core_reset_pulse(CORE_RESET_CYCLES);
      bring_up(16, 8, 0, 2);
      queue_batch(16, 8, sizes[i], CLOSE_BARE, BOX_RANDOM, 6);
      queue_batch(16, 8, 128, CLOSE_AUTOMATIC, BOX_FULL);
      drain(20000);
      check_counters("first batches after reset");
    end
  endtask

  // Backpressure and dense throughput
  task automatic test_backpressure();
    int first;
    int dense_beats;
    real rate;
    longint start_cycle;
    longint end_cycle;

    watchdog_ns = 150000.0;
    bring_up(64, 32, 0, 28);
    u_axi.no_stalls();

    progress("dense 64 x 32 batches, no stalls");
    first = board.completed.size();
    dense_beats = u_axi.beat_count;
    for (int b = 0; b < 3; b++) queue_batch(64, 32, 128, CLOSE_AUTOMATIC, BOX_DENSE);
    wait_done(board.done_count + 3, 30000);
    dense_beats = u_axi.beat_count - dense_beats;
    drain(1000);
    rate = merge_rate(first, first + 2, start_cycle, end_cycle);
    $display("FIGURE dense_merge_rate %0.3f", rate);
    $display("FIGURE dense_beat_rate %0.3f",
             real'(dense_beats) / real'(end_cycle - board.completed[first].first_w_cycle));
    if (rate < 2.0) board.fail($sformatf("dense_merge_rate %0.3f is below 2.0", rate));

    progress("dense batches back to back under random stalls");
    set_screen(32, 16);
    u_axi.aw_stall_percent = 30;
    u_axi.w_stall_percent = 30;
    u_axi.early_beat_limit = 8;
    board.response_delay_min = 0;
    board.response_delay_max = 30;
    for (int b = 0; b < 3; b++) queue_batch(32, 16, 128, CLOSE_AUTOMATIC, BOX_DENSE);
    queue_batch(32, 16, 22, CLOSE_ON_LAST, BOX_DENSE);
    queue_batch(32, 16, 64, CLOSE_BARE, BOX_DENSE);
    drain(40000);

    progress("heavy W stalls, no early beats");
    u_axi.aw_stall_percent = 60;
    u_axi.w_stall_percent = 75;
    u_axi.early_beat_limit = 0;
    board.response_delay_max = 60;
    set_screen(16, 16);
    queue_batch(16, 16, 128, CLOSE_AUTOMATIC, BOX_DENSE);
    queue_batch(16, 16, 40, CLOSE_ON_LAST, BOX_DENSE);
    queue_batch(16, 16, 7, CLOSE_ON_LAST, BOX_RANDOM);
    queue_batch(16, 16, 128, CLOSE_AUTOMATIC, BOX_RANDOM, 8);
    drain(60000);

    progress("random batches with random stalls");
    u_axi.aw_stall_percent = 20;
    u_axi.w_stall_percent = 40;
    u_axi.early_beat_limit = 32;
    board.response_delay_max = 20;
    set_screen(24, 20);
    for (int b = 0; b < 12; b++)
      queue_batch(24, 20, random_range(0, 128), random_range(0, 1) == 0 ? CLOSE_ON_LAST : CLOSE_BARE,
                  BOX_RANDOM, 8, random_range(0, 2));
    drain(60000);
    u_axi.no_stalls();
    check_counters("after backpressure");
  endtask

  // Error responses
  task automatic test_bresp_error();
    watchdog_ns = 80000.0;
    bring_up(16, 8, 0, 10);
    u_axi.no_stalls();
    progress("random SLVERR and DECERR responses");
    u_axi.error_percent = 30;
    board.response_delay_max = 10;
    for (int b = 0; b < 6; b++) queue_batch(16, 8, random_range(20, 128), CLOSE_ON_LAST, BOX_RANDOM, 5);
    drain(30000);
    if (!board.expect_bresp_error) board.fail("the slave gave no error response, so the run checks nothing");
    check_counters("after error responses");

    progress("ERROR is write-one-to-clear");
    csr_write(REG_ERROR, 32'h0);
    csr_expect(REG_ERROR, 32'h1, 32'h3, "ERROR after writing 0");
    csr_write(REG_ERROR, 32'h2);
    csr_expect(REG_ERROR, 32'h1, 32'h3, "ERROR after writing 1 to SCREEN only");
    csr_write(REG_ERROR, 32'h1);
    board.expect_bresp_error = 1'b0;
    csr_expect(REG_ERROR, 32'h0, 32'h3, "ERROR after writing 1 to BRESP");

    progress("clean responses leave ERROR clear");
    u_axi.error_percent = 0;
    queue_batch(16, 8, 50, CLOSE_ON_LAST, BOX_RANDOM);
    drain(10000);
    check_counters("after clean batch");

    progress("every response an error");
    u_axi.error_percent = 100;
    queue_batch(16, 8, 128, CLOSE_AUTOMATIC, BOX_DENSE);
    queue_batch(16, 8, 0, CLOSE_BARE, BOX_RANDOM);
    drain(10000);
    check_counters("after error batches");
    clear_errors();
    u_axi.no_stalls();
    check_counters("after clearing");
  endtask

  // Core reset alone
  task automatic restart_after_core_reset(int width, int height);
    bit [31:0] value;
    int accepted;

    // Offer a word in the first cycle after release, before the table is renewed
    u_prim.push(random_box(width, height, 3));
    release_core_reset();
    u_prim.offer_now();
    accepted = u_prim.accepted;
    csr_write(REG_CTRL, 32'h1);
    set_screen(width, height);
    wait_cycles(50);
    if (u_prim.accepted != accepted) board.fail("a batch opened after core reset before its entry was renewed");
    csr_expect(REG_TABLE_VALID_LO, 32'h0, '1, "TABLE_VALID_LO after core reset");
    csr_expect(REG_TABLE_VALID_HI, 32'h0, '1, "TABLE_VALID_HI after core reset");
    csr_expect(REG_STATUS, 32'h0, 32'h33F, "STATUS after core reset");
    csr_read(REG_BATCH_BASE + 8'd5, value);
    if (value[27:0] != base_written[5]) board.fail("BATCH_BASE[5] lost its contents over a core reset");
    program_entries(0, 3);
    queue_batch(width, height, 20, CLOSE_ON_LAST, BOX_RANDOM);
    drain(5000);
    if (board.completed.size() == 0 || board.completed[board.completed.size() - 1].number != 0)
      board.fail("the first batch after core reset is not batch 0");
  endtask

  task automatic test_core_reset();
    int target;
    bit [31:0] unused;
    bit completed;

    watchdog_ns = 200000.0;
    aligned_bases = 1'b1;
    bring_up(16, 16, 0, 8);
    u_axi.no_stalls();

    // Reset at each beat of a 16-beat burst
    for (int k = 0; k < 16; k++) begin
      progress($sformatf("core reset at W beat %0d of the first burst", k));
      if (k % 3 == 1) u_axi.w_stall_percent = 30;
      queue_batch(16, 16, 40, CLOSE_ON_LAST, BOX_DENSE);
      target = u_axi.beat_count + k;
      while (u_axi.beat_count < target || (k == 0 && !(axi_wvalid || axi_awvalid))) @(posedge core_clk);
      core_reset_pulse(CORE_RESET_CYCLES);
      u_axi.no_stalls();
      restart_after_core_reset(16, 16);
    end

    // Reset with B responses outstanding
    progress("core reset with responses outstanding");
    board.response_delay_min = 40;
    board.response_delay_max = 60;
    queue_batch(16, 16, 64, CLOSE_ON_LAST, BOX_DENSE);
    wait_sent(1000);
    while (!(board.b_queue.size() > 2 && board.b_queue[0].write_done)) @(posedge core_clk);
    core_reset_pulse(CORE_RESET_CYCLES);
    u_axi.no_stalls();
    restart_after_core_reset(16, 16);

    // Reset while primitives stream in and batches flush
    for (int k = 0; k < 4; k++) begin
      progress($sformatf("core reset in mid traffic, case %0d", k));
      u_axi.w_stall_percent = 20;
      for (int b = 0; b < 3; b++) queue_batch(16, 16, 128, CLOSE_AUTOMATIC, BOX_RANDOM, 6);
      wait_cycles(100 + 211 * k);
      core_reset_pulse(CORE_RESET_CYCLES + k);
      u_axi.no_stalls();
      restart_after_core_reset(16, 16);
    end

    // A register transfer that meets a core reset still completes
    for (int k = 0; k < 8; k++) begin
      progress($sformatf("core reset during a register write, offset %0d ns", 7 * k));
      fork
        begin
          u_csr.transfer(1'b1, REG_AXI_ATTR, 32'h55 ^ 32'(k), unused, completed);
          if (!completed) board.fail("a register write that met a core reset did not complete");
        end
        begin
          wait (csr_req === 1'b1);
          #(7.0 * k);
          core_reset_pulse(CORE_RESET_CYCLES);
        end
      join
      csr_read(REG_AXI_ATTR, unused);
      board.resolve(REG_AXI_ATTR, unused);
      restart_after_core_reset(16, 16);
    end
    check_counters("after core resets");
  endtask

  // Register reset alone, with core traffic running
  bit traffic_on;
  int traffic_width;
  int traffic_height;

  task automatic background_traffic(int limit);
    while (traffic_on && board.opened < limit) begin
      if (u_prim.queued() < 40)
        queue_batch(traffic_width, traffic_height, random_range(1, 128), CLOSE_ON_LAST, BOX_RANDOM, 4,
                    random_range(0, 1));
      wait_cycles(20);
    end
  endtask

  task automatic test_reg_reset();
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [7:0] address;
    bit [31:0] unused;
    bit completed;
    int transfers;

    watchdog_ns = 120000.0;
    bring_up(12, 10, 0, 40);
    u_axi.no_stalls();
    u_axi.w_stall_percent = 10;
    board.response_delay_max = 8;
    csr_write(REG_BATCH_BASE + 8'd63, 32'h0AAA_AAAA);
    traffic_width = 12;
    traffic_height = 10;
    traffic_on = 1'b1;

    fork
      background_traffic(36);
      begin
        // Sweep the reset over a whole write transfer
        for (int k = 0; k < 40; k++) begin
          address = k % 2 == 0 ? REG_AXI_ATTR : REG_BATCH_BASE + 8'd63;
          if (address == REG_AXI_ATTR) begin
            old_value = 32'h2A;
            csr_write(REG_AXI_ATTR, old_value);
            new_value = 32'h55;
          end else begin
            old_value = 32'h0AAA_AAAA;
            new_value = 32'h0555_5555;
          end
          if (k % 10 == 0) progress($sformatf("register reset sweep, offset %0d ns", 3 * k));
          transfers = u_csr.transfers;
          fork
            u_csr.transfer(1'b1, address, new_value, unused, completed);
            begin
              wait (csr_req === 1'b1);
              #(3.0 * k + 0.7);
              reg_reset_pulse(REG_RESET_CYCLES);
            end
          join

          // Read back in the first cycle after release
          csr_read(address, value);
          board.resolve(address, value);
          if (value != old_value && value != new_value)
            board.fail($sformatf("register 0x%02h reads 0x%08h after a cut write of 0x%08h over 0x%08h", address,
                                 value, new_value, old_value));
          if (address != REG_AXI_ATTR) begin
            csr_expect(REG_TABLE_VALID_HI, 32'h8000_0000, 32'h8000_0000, "entry 63 valid after a cut write");
            board.entries[63].valid = 1;
            csr_write(REG_BATCH_BASE + 8'd63, 32'h0AAA_AAAA);
          end
        end

        // Reset during a read, at reg_clk steps
        for (int k = 0; k < 8; k++) begin
          fork
            u_csr.transfer(1'b0, REG_ID, '0, unused, completed);
            begin
              wait (csr_req === 1'b1);
              #(REG_PERIOD * k + 1.1);
              reg_reset_pulse(REG_RESET_CYCLES);
            end
          join
          csr_expect(REG_ID, ID_VALUE, '1, "ID right after a register reset");
        end
        traffic_on = 1'b0;
      end
    join
    drain(30000);
    check_counters("after register resets");
  endtask

  // Both resets together from a random state
  bit register_noise;

  task automatic background_registers();
    bit [31:0] unused;
    bit completed;
    while (register_noise) begin
      case (random_range(0, 3))
        0: u_csr.transfer(1'b1, REG_AXI_ATTR, random32() & 32'h7F, unused, completed);
        1: u_csr.transfer(1'b0, REG_DONE_COUNT, '0, unused, completed);
        2: u_csr.transfer(1'b0, REG_STATUS, '0, unused, completed);
        default: u_csr.transfer(1'b1, REG_BATCH_BASE + 8'd40, random32(), unused, completed);
      endcase
    end
  endtask

  task automatic test_both_resets();
    bit [31:0] value;
    bit completed;
    int order;
    int accepted;

    watchdog_ns = 150000.0;
    for (int k = 0; k < 8; k++) begin
      progress($sformatf("random state, both resets, case %0d", k));
      bring_up(random_range(4, 20), random_range(2, 12), 0, 8);
      u_axi.no_stalls();
      u_axi.w_stall_percent = random_range(0, 40);
      board.response_delay_max = random_range(0, 20);
      traffic_width = screen_width(board.screen_option[0]);
      traffic_height = screen_height(board.screen_option[0]);
      traffic_on = 1'b1;
      register_noise = 1'b1;
      fork
        background_traffic(6);
        background_registers();
        begin
          wait_cycles(random_range(50, 1500));
          wait (csr_req === 1'b1);
          #(random_range(0, 60) * 1.0 + 0.3);
          traffic_on = 1'b0;
          register_noise = 1'b0;
          order = k % 3;

          // Both at minimum length, together or in either order
          if (order == 1) begin
            reg_rst_n = 1'b0;
            #(core_period * 3.3);
          end
          assert_core_reset();
          reg_rst_n = 1'b0;
          fork
            begin
              repeat (CORE_RESET_CYCLES) @(posedge core_clk);
              if (order == 2) repeat (40) @(posedge core_clk);
              u_prim.push(random_box(traffic_width, traffic_height, 3));
              release_core_reset();
              u_prim.offer_now();
              accepted = u_prim.accepted;
            end
            begin
              repeat (REG_RESET_CYCLES) @(posedge reg_clk);
              @(negedge reg_clk);
              reg_rst_n = 1'b1;

              // Access in the first register cycle after release
              u_csr.transfer(1'b0, REG_ID, '0, value, completed);
              if (!completed) board.fail("the first register read after both resets did not complete");
              if (order != 2 && value != ID_VALUE)
                board.fail($sformatf("ID reads 0x%08h right after both resets", value));
            end
          join
        end
      join

      csr_expect(REG_TABLE_VALID_LO, 32'h0, '1, "TABLE_VALID_LO after both resets");
      csr_expect(REG_CTRL, 32'h0, 32'h1, "CTRL after both resets");
      csr_expect(REG_DONE_COUNT, 32'h0, '1, "DONE_COUNT after both resets");
      if (u_prim.accepted != accepted) board.fail("a word was taken before the table was renewed");
      csr_write(REG_CTRL, 32'h1);
      set_screen(traffic_width, traffic_height);
      program_entries(0, 4);
      queue_batch(traffic_width, traffic_height, 30, CLOSE_ON_LAST, BOX_RANDOM);
      drain(10000);
      check_counters("after both resets");
    end
  endtask

  // Clock gating around closes and gaps
  task automatic test_gating();
    watchdog_ns = 80000.0;
    bring_up(16, 16, 0, 12);
    u_axi.no_stalls();

    progress("bare close into an idle block");
    queue_batch(16, 16, 32, CLOSE_NONE, BOX_DENSE);
    wait_sent(1000);
    wait_cycles(600);
    u_prim.push(close_word());
    drain(5000);

    progress("empty batch into an idle block");
    wait_cycles(600);
    u_prim.push(close_word());
    drain(5000);

    progress("close after every group merged");
    queue_batch(16, 16, 63, CLOSE_NONE, BOX_DENSE);
    wait_sent(1000);
    wait_cycles(800);
    u_prim.push(with_close(random_box(16, 16, 4)));
    drain(5000);

    progress("long gaps inside a batch");
    queue_batch(16, 16, 12, CLOSE_ON_LAST, BOX_RANDOM, 6, 300);
    drain(10000);
    queue_batch(16, 16, 36, CLOSE_NONE, BOX_DENSE, 4, 3);
    u_prim.push(random_box(16, 16, 4), 700);
    u_prim.push(close_word(), 500);
    drain(10000);

    progress("single primitives far apart");
    for (int b = 0; b < 3; b++) begin
      wait_cycles(400);
      queue_batch(16, 16, 1, CLOSE_ON_LAST, BOX_RANDOM);
    end
    drain(5000);
    check_counters("after gating cases");
  endtask

  // Batch table
  task automatic test_table();
    bit [31:0] value;
    bit [31:0] old_base;
    int accepted;
    int entry;
    int record;
    int width;
    int height;

    watchdog_ns = 150000.0;
    set_screen(4, 4);
    csr_write(REG_CTRL, 32'h1);
    u_axi.no_stalls();

    progress("batches wait for invalid entries");
    program_entries(0, 2);
    csr_expect(REG_TABLE_VALID_LO, 32'h3, '1, "TABLE_VALID_LO after two entries");
    for (int b = 0; b < 4; b++) queue_batch(4, 4, 10, CLOSE_ON_LAST, BOX_RANDOM);
    wait_done(2, 5000);
    accepted = u_prim.accepted;
    wait_cycles(300);
    if (u_prim.accepted != accepted) board.fail("a batch opened on an invalid entry");
    if (prim_ready) board.fail("prim_ready is high while the next entry is invalid");
    csr_expect(REG_STATUS, 32'h2, 32'h33F, "STATUS while waiting on entry 2");
    csr_expect(REG_TABLE_VALID_LO, 32'h0, '1, "TABLE_VALID_LO after using both entries");
    program_entry(2);
    wait_done(3, 5000);
    wait_cycles(100);
    if (board.done_count != 3) board.fail("a batch went on without its entry");
    program_entries(3, 5);
    drain(5000);
    csr_expect(REG_TABLE_VALID_LO, 32'hF0, '1, "TABLE_VALID_LO after four batches");
    check_counters("after waiting batches");

    progress("entry write meeting a batch opening");
    for (int k = 0; k < 16; k++) begin
      drain(2000);
      entry = board.next_entry;
      program_entry(entry);
      old_base = {4'h0, base_written[entry]};
      base_written[entry] = fresh_base(entry) ^ 28'h0000_800;
      fork
        csr_write(REG_BATCH_BASE + 8'(entry), {4'h0, base_written[entry]});
        begin
          wait (csr_req === 1'b1);
          #(2.0 * k + 0.4);
          queue_batch(4, 4, 3, CLOSE_ON_LAST, BOX_RANDOM);
        end
      join
      drain(3000);
      record = board.completed.size() - 1;
      csr_read(REG_BATCH_BASE + 8'(entry), value);
      if (value[27:0] != base_written[entry]) board.fail("BATCH_BASE does not read the last value written");
      board.resolve(REG_BATCH_BASE + 8'(entry), value);
      if (entry < 32) csr_read(REG_TABLE_VALID_LO, value);
      else csr_read(REG_TABLE_VALID_HI, value);
      if (board.completed[record].base == {old_base[27:0], 4'h0}) begin
        if (!value[entry % 32]) board.fail($sformatf("entry %0d: batch took the old base but the flag ends clear", entry));
        board.entries[entry].valid = 1;
      end else begin
        if (value[entry % 32]) board.fail($sformatf("entry %0d: batch took the new base but the flag ends set", entry));
        board.entries[entry].valid = 0;
      end
    end

    progress("wrap over all 64 entries");
    program_entries(0, 64);
    width = 1;
    height = 1;
    set_screen(width, height);
    for (int b = 0; b < 70; b++) begin
      if (b % 7 == 6) begin
        width = b % 3 == 0 ? 1 : b % 3 == 1 ? 2 : 3;
        height = b % 3 == 1 ? 2 : 1;
        set_screen(width, height);
      end
      queue_batch(width, height, random_range(0, 6), CLOSE_BARE, BOX_RANDOM);
      wait_done(board.done_count + 1, 3000);
      program_entry((board.next_entry + 63) % 64);
    end
    drain(5000);
    check_counters("after table wrap");

    // Start the data region on or just past a 16 KB boundary, so that its address carries above bit 13
    progress("offset table ending at a 16 KB boundary");
    for (int k = 0; k < 6; k++) begin
      int table_beats;
      bit [31:0] address;
      width = k % 3 == 0 ? 64 : k % 3 == 1 ? 8 : 33;
      height = k % 3 == 0 ? 32 : k % 3 == 1 ? 4 : 31;
      table_beats = (width * height + 1 + 7) / 8;
      entry = board.next_entry;
      address = 32'h0200_0000 + 32'(entry) * 32'h0001_0000 + 32'h4000 - 32'(16 * random_range(1, table_beats));
      base_written[entry] = address[31:4];
      csr_write(REG_BATCH_BASE + 8'(entry), {4'h0, base_written[entry]});
      set_screen(width, height);
      queue_batch(width, height, random_range(1, 128), CLOSE_BARE, BOX_RANDOM, 6);
      drain(10000);
    end
    check_counters("after bases at a 16 KB boundary");

    // The same kind of base for a batch that closes while the batch before it is still being written
    progress("data region past a 16 KB boundary, behind a dense batch");
    set_screen(64, 32);
    for (int k = 0; k < 2; k++) begin
      bit [31:0] address;
      program_entry(board.next_entry);
      entry = (board.next_entry + 1) % 64;
      address = 32'h0300_0000 + 32'(entry) * 32'h0001_0000 + 32'h4000 - 32'h0de0 + 32'(16 * k);
      base_written[entry] = address[31:4];
      csr_write(REG_BATCH_BASE + 8'(entry), {4'h0, base_written[entry]});
      queue_batch(64, 32, 128, CLOSE_AUTOMATIC, BOX_FULL);
      queue_batch(64, 32, 128, CLOSE_AUTOMATIC, BOX_FULL);
      drain(20000);
    end
    check_counters("after bases at a 16 KB boundary behind a dense batch");
  endtask

  // Registers
  task automatic test_registers();
    bit [7:0] unlisted [14] = '{8'h0A, 8'h0B, 8'h0F, 8'h10, 8'h21, 8'h3F, 8'h80, 8'h81, 8'h82, 8'h83, 8'h86,
                                8'hC0, 8'hC1, 8'hFF};
    bit [31:0] value;
    int accepted;

    watchdog_ns = 120000.0;
    progress("reset values");
    csr_expect(REG_ID, ID_VALUE, '1, "ID");
    csr_expect(REG_CTRL, 32'h0, 32'h1, "CTRL");
    csr_expect(REG_SCREEN, SCREEN_RESET, 32'h3F3F, "SCREEN");
    csr_expect(REG_AXI_ATTR, AXI_ATTR_RESET, 32'h7F, "AXI_ATTR");
    csr_expect(REG_DONE_COUNT, 32'h0, '1, "DONE_COUNT");
    csr_expect(REG_LAST_LENGTH, 32'h0, 32'hFFFF, "LAST_LENGTH");
    csr_expect(REG_ERROR, 32'h0, 32'h3, "ERROR");
    csr_expect(REG_TABLE_VALID_LO, 32'h0, '1, "TABLE_VALID_LO");
    csr_expect(REG_TABLE_VALID_HI, 32'h0, '1, "TABLE_VALID_HI");
    csr_expect(REG_STATUS, 32'h0, 32'h33F, "STATUS");

    progress("read-write registers");
    foreach (unlisted[i]) csr_expect(unlisted[i], 32'h0, '1, "unlisted address before writes");
    csr_write(REG_CTRL, 32'hFFFF_FFFE);
    csr_expect(REG_CTRL, 32'h0, 32'h1, "CTRL.ENABLE after writing 0");
    csr_write(REG_SCREEN, 32'hFFFF_D3E9);
    csr_expect(REG_SCREEN, 32'h0000_1329, 32'h3F3F, "SCREEN 42 x 20");
    csr_write(REG_AXI_ATTR, 32'hFFFF_FF35);
    csr_expect(REG_AXI_ATTR, 32'h35, 32'h7F, "AXI_ATTR");
    csr_write(REG_AXI_ATTR, 32'h4A);
    csr_expect(REG_AXI_ATTR, 32'h4A, 32'h7F, "AXI_ATTR");
    for (int i = 0; i < 64; i++) begin
      base_written[i] = {4'(i), 24'(random32())} ^ 28'h5A5_A5A5;
      csr_write(REG_BATCH_BASE + 8'(i), {4'hF, base_written[i]});
    end
    for (int i = 0; i < 64; i++)
      csr_expect(REG_BATCH_BASE + 8'(i), {4'h0, base_written[i]}, 32'h0FFF_FFFF, $sformatf("BATCH_BASE[%0d]", i));
    csr_expect(REG_TABLE_VALID_LO, 32'hFFFF_FFFF, '1, "TABLE_VALID_LO after all writes");
    csr_expect(REG_TABLE_VALID_HI, 32'hFFFF_FFFF, '1, "TABLE_VALID_HI after all writes");

    progress("read-only registers and unlisted addresses");
    csr_write(REG_ID, 32'h1234_5678);
    csr_write(REG_DONE_COUNT, 32'h55);
    csr_write(REG_LAST_LENGTH, 32'h77);
    csr_write(REG_TABLE_VALID_LO, 32'h0);
    csr_write(REG_TABLE_VALID_HI, 32'h0);
    csr_write(REG_STATUS, 32'h3FF);
    foreach (unlisted[i]) csr_write(unlisted[i], 32'hFFFF_FFFF);
    foreach (unlisted[i]) csr_expect(unlisted[i], 32'h0, '1, "unlisted address after writes");
    csr_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    csr_expect(REG_CTRL, 32'h0, 32'h1, "CTRL after unlisted writes");
    csr_expect(REG_SCREEN, 32'h0000_1329, 32'h3F3F, "SCREEN after unlisted writes");
    csr_expect(REG_AXI_ATTR, 32'h4A, 32'h7F, "AXI_ATTR after unlisted writes");
    csr_expect(REG_BATCH_BASE, {4'h0, base_written[0]}, 32'h0FFF_FFFF, "BATCH_BASE[0] after unlisted writes");
    csr_expect(REG_BATCH_BASE + 8'd1, {4'h0, base_written[1]}, 32'h0FFF_FFFF, "BATCH_BASE[1] after unlisted writes");
    check_counters("after register writes");

    progress("CTRL.ENABLE holds the first word");
    u_axi.no_stalls();
    set_screen(6, 5);
    u_prim.push(random_box(6, 5, 3));
    accepted = u_prim.accepted;
    wait_cycles(200);
    if (u_prim.accepted != accepted) board.fail("a batch opened with CTRL.ENABLE clear");
    csr_write(REG_CTRL, 32'h1);
    queue_batch(6, 5, 10, CLOSE_ON_LAST, BOX_RANDOM);
    drain(5000);
    check_counters("after the first batch");

    progress("attributes follow the batch that opened after the write");
    queue_batch(6, 5, 8, CLOSE_NONE, BOX_RANDOM);
    wait_sent(1000);
    csr_write(REG_AXI_ATTR, 32'h1C);
    csr_write(REG_CTRL, 32'h0);
    queue_batch(6, 5, 8, CLOSE_ON_LAST, BOX_RANDOM);
    wait_done(board.done_count + 1, 3000);
    queue_batch(6, 5, 3, CLOSE_ON_LAST, BOX_RANDOM);
    accepted = u_prim.accepted;
    wait_cycles(200);
    if (u_prim.accepted != accepted) board.fail("a batch opened after CTRL.ENABLE was cleared");
    csr_expect(REG_STATUS, 32'h2, 32'h33F, "STATUS with a word held");
    csr_write(REG_CTRL, 32'h1);
    drain(5000);
    csr_write(REG_AXI_ATTR, 32'h7F);
    queue_batch(6, 5, 128, CLOSE_AUTOMATIC, BOX_DENSE);
    drain(5000);

    progress("STATUS open and flushing bits");
    queue_batch(6, 5, 5, CLOSE_NONE, BOX_RANDOM);
    wait_sent(1000);
    wait_cycles(50);
    csr_expect(REG_STATUS, 32'h100 | 32'(board.next_entry), 32'h33F, "STATUS with a batch open");
    u_axi.response_hold = 1'b1;
    u_prim.push(close_word());
    wait_sent(1000);
    wait_cycles(200);
    csr_expect(REG_STATUS, 32'h200 | 32'(board.next_entry), 32'h33F, "STATUS with responses held");
    u_axi.response_hold = 1'b0;
    drain(3000);
    check_counters("after status checks");
  endtask

  initial begin
    finishing = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    traffic_on = 1'b0;
    register_noise = 1'b0;
    aligned_bases = 1'b0;
    worst_latency = 0;
    foreach (base_written[i]) base_written[i] = '0;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    $display("mbin_tb: test %s, seed %0d, core_clk %0.3f ns, reg_clk %0.1f ns", test_name, seed, core_period,
             REG_PERIOD);

    // Both resets from time zero
    repeat (CORE_RESET_CYCLES + 4) @(posedge core_clk);
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    release_core_reset();
    wait_cycles(4);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "screens": test_screens();
      "short_batches": test_short_batches();
      "backpressure": test_backpressure();
      "bresp_error": test_bresp_error();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "both_resets": test_both_resets();
      "gating": test_gating();
      "table": test_table();
      "registers": test_registers();
      default: board.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
