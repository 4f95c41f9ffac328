// STATUS, prim_ready and csr_rdata port test

`timescale 1ns / 1ps

module mbin_directed_tb;

  import mbin_model_pkg::*;
  import mbin_tb_pkg::*;

  localparam real CORE_PERIOD = 1.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;

  // Bounds of the interface's primitive port section
  localparam int OPEN_TO_OPEN = 6;
  localparam int COMPLETION_TO_READY = 4;

  // Count a batch as open in STATUS from eight edges after its opening word. The interface gives no delay from the
  // port to STATUS, and the plan has the intake decide an open one edge after the port and the batch context take it
  // two cycles later.
  localparam int STATUS_OPEN_DELAY = 8;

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
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  // Run reg_clk at 9.990 ns, so that its phase against core_clk sweeps a whole core period every 1 us. Its edges,
  // and the requester's changes 1 ns after them, lie 1 ps off the 5 ps grid of core_clk edges and never meet one.
  initial begin
    reg_clk = 1'b0;
    #3.301;
    forever #4.995 reg_clk = ~reg_clk;
  end

  // Count core cycles on the falling edge, as the bench does
  // Edge n is the rising edge at (n + 0.5) ns. The scoreboard's records and every check below count in these edges.
  longint core_cycle;
  initial core_cycle = 0;
  always @(negedge core_clk) begin
    core_cycle = core_cycle + 1;
    board.cycle = core_cycle;
  end

  function automatic longint first_edge_after(real time_ns);
    return longint'($floor(time_ns / CORE_PERIOD - 0.5)) + 1;
  endfunction

  // Record prim_ready as it stands after each edge
  bit ready_after[$];

  always @(posedge core_clk) begin
    if (board.cycle >= 1) begin
      if (longint'(ready_after.size()) != board.cycle - 1) board.fail("prim_ready history lost an edge");
      ready_after.push_back(prim_ready === 1'b1);
    end
  end

  // Record the port state that STATUS must show after each edge
  // Bits 5:0 are the entry of the next batch, bit 8 an open batch, and bit 9 a closed batch still short of its last
  // write response. The scoreboard takes words and responses at the edge itself, so each state is read 0.2 ns later.
  bit [31:0] status_after[$];

  function automatic bit [31:0] port_status();
    bit [31:0] value;
    value = 32'(board.next_entry);
    value[8] = board.batch_open();
    foreach (board.batches[i]) if (board.batches[i].closed) value[9] = 1'b1;
    return value;
  endfunction

  always @(posedge core_clk) begin
    #0.2;
    if (longint'(status_after.size()) != board.cycle) board.fail("port state history lost an edge");
    status_after.push_back(port_status());
  end

  // Times of the register handshakes
  real request_time;
  real acknowledge_time;
  always @(posedge csr_req) request_time = $realtime;
  always @(posedge csr_ack) acknowledge_time = $realtime;

  // csr_rdata holds from one acknowledge to the next (interface, Register port): it may change only at a reg_clk edge
  // at which csr_ack rises, or at an edge while reg_rst_n is low. The ports are read 1 ns after each edge, as the
  // requester reads them. The failures are counted with the test's own checks below.
  logic [31:0] rdata_before;
  logic ack_before;
  logic reset_edge;
  longint rdata_edges;
  int rdata_changes;
  int rdata_failures;
  initial begin
    rdata_before = 'x;
    ack_before = 1'b0;
    rdata_edges = 0;
    rdata_changes = 0;
    rdata_failures = 0;
  end

  always @(posedge reg_clk) begin
    reset_edge = !reg_rst_n;
    #1;
    rdata_edges++;
    if (csr_rdata !== rdata_before) begin
      if (csr_ack === 1'b1 && ack_before !== 1'b1) begin
        rdata_changes++;
      end else if (!reset_edge) begin
        rdata_failures++;
        report($sformatf("csr_rdata changed from 0x%08h to 0x%08h at a reg_clk edge with csr_ack %b, before it %b",
                         rdata_before, csr_rdata, csr_ack, ack_before));
      end
    end
    rdata_before = csr_rdata;
    ack_before = csr_ack;
  end

  // Register access
  task automatic csr_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit completed;
    u_csr.transfer(1'b1, address, data, unused, completed);
    if (!completed) board.fail($sformatf("write of 0x%02h did not complete", address));
  endtask

  function automatic bit [27:0] fresh_base(int entry);
    bit [31:0] address;
    address = 32'h0100_0000 + 32'(entry) * 32'h0004_0000 + 32'(random_range(0, 255)) * 32'h10;
    return address[31:4];
  endfunction

  task automatic program_entry(int entry);
    csr_write(REG_BATCH_BASE + 8'(entry), {4'h0, fresh_base(entry)});
  endtask

  function automatic int used_entries();
    int count;
    count = 0;
    for (int i = 0; i < 64; i++) if (board.entries[i].valid == 0 && !board.entries[i].pending) count++;
    return count;
  endfunction

  // STATUS reads, each with the edges whose state it may have sampled
  typedef struct {
    longint first_state;
    longint last_state;
    bit [31:0] value;
  } status_read_t;

  status_read_t reads[$];
  bit reading;
  bit reader_done;
  bit [31:0] screen_request;
  bit screen_pending;

  // Read STATUS back to back, and renew the table and the screen size between reads
  task automatic read_loop();
    status_read_t read;
    bit [31:0] value;
    bit completed;
    while (reading) begin
      u_csr.transfer(1'b0, REG_STATUS, '0, value, completed);
      if (!completed) begin
        board.fail("a STATUS read did not complete");
      end else begin
        read.first_state = first_edge_after(request_time) - 1;
        read.last_state = first_edge_after(acknowledge_time) - 1;
        read.value = value;
        reads.push_back(read);
      end
      if (used_entries() >= 16) begin
        for (int i = 0; i < 64; i++) if (board.entries[i].valid == 0 && !board.entries[i].pending) program_entry(i);
      end
      if (screen_pending) begin
        csr_write(REG_SCREEN, screen_request);
        screen_pending = 1'b0;
      end
    end
    reader_done = 1'b1;
  endtask

  // Primitive words
  int traffic_width;
  int traffic_height;

  function automatic bit [63:0] random_box();
    int x;
    int y;
    x = random_range(-2, traffic_width);
    y = random_range(-2, traffic_height);
    return prim_word(x, x + random_range(0, 3), y, y + random_range(0, 3));
  endfunction

  // Queue one batch: 0 primitives gives a bare close, 128 an automatic close
  task automatic queue_batch(int count, int gap);
    bit [63:0] word;
    if (count == 0) begin
      u_prim.push(close_word(), gap);
      return;
    end
    for (int i = 0; i < count; i++) begin
      word = random_box();
      if (i == count - 1 && count < BATCH_PRIMS) word[63] = 1'b1;
      u_prim.push(word, i == 0 ? 0 : random_range(0, gap));
    end
  endtask

  function automatic int short_length();
    int pick;
    pick = random_range(0, 99);
    if (pick < 25) return 0;
    if (pick < 75) return random_range(1, 3);
    if (pick < 95) return random_range(4, 20);
    return BATCH_PRIMS;
  endfunction

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_sent();
    while (u_prim.queued() > 0 || prim_valid) @(posedge core_clk);
  endtask

  task automatic drain();
    while (!board.idle() || u_prim.queued() > 0 || prim_valid) @(posedge core_clk);
  endtask

  // Stop a run that hangs
  real time_limit;
  initial begin
    time_limit = 3.0e6;
    void'($value$plusargs("time_limit_ns=%f", time_limit));
    #(time_limit);
    $display("directed: stopped at %0.0f ns, %0d batches done, %0d words queued", $realtime, board.done_count,
             u_prim.queued());
    $display("DIRECTED FAIL");
    $finish;
  end

  // Episodes of traffic
  // A burst of short batches keeps the port waiting on both bounds. A long batch closes into an idle block with a
  // slow response, so that reads cover its close alone. A pair closes one batch while the other still flushes.
  task automatic run_episode();
    int count;
    int kind;

    kind = random_range(0, 19);
    if (kind < 3) begin
      board.response_delay_min = 0;
      board.response_delay_max = random_range(0, 6);
      count = random_range(3, 8);
      for (int b = 0; b < count; b++) queue_batch(short_length(), 0);
      wait_sent();
    end else if (kind < 17) begin
      board.response_delay_min = random_range(10, 40);
      board.response_delay_max = board.response_delay_min + random_range(0, 30);
      queue_batch(random_range(1, BATCH_PRIMS), random_range(0, 3));
      wait_sent();
    end else begin
      board.response_delay_min = 0;
      board.response_delay_max = random_range(0, 40);
      queue_batch(random_range(1, 60), random_range(0, 2));
      wait_cycles(random_range(0, 40));
      queue_batch(random_range(0, 60), random_range(0, 2));
      wait_sent();
    end

    // Leave both slots free or go straight on
    if (chance(50)) drain();
    else wait_cycles(random_range(0, 60));
  endtask

  // Failures of this test's own checks, printed past the scoreboard's message limit
  int open_failures;
  int ready_failures;
  int status_failures;
  int messages;

  function automatic void report(string message);
    messages++;
    if (messages <= 60) $display("DIRECTED CHECK FAIL: %s", message);
  endfunction

  // Bounds on every open
  int open_pairs;
  int open_at_bound;
  longint least_open_distance;
  int ready_cases;
  int ready_at_bound;
  longint least_ready_distance;

  task automatic check_opens();
    batch_record older;
    batch_record previous;
    batch_record current;
    longint distance;
    longint rise;

    open_pairs = 0;
    open_at_bound = 0;
    least_open_distance = -1;
    ready_cases = 0;
    ready_at_bound = 0;
    least_ready_distance = -1;
    for (int k = 1; k < board.completed.size(); k++) begin
      previous = board.completed[k - 1];
      current = board.completed[k];

      // Opening words six cycles apart
      distance = current.open_cycle - previous.open_cycle;
      open_pairs++;
      if (distance == OPEN_TO_OPEN) open_at_bound++;
      if (least_open_distance < 0 || distance < least_open_distance) least_open_distance = distance;
      if (distance < OPEN_TO_OPEN) begin
        open_failures++;
        report($sformatf("batch %0d opened at edge %0d, %0d cycles after batch %0d, below %0d", current.number,
                         current.open_cycle, distance, previous.number, OPEN_TO_OPEN));
      end
      if (k < 2) continue;

      // prim_ready after the older batch's last response, when two batches were open or flushing
      older = board.completed[k - 2];
      if (previous.open_cycle > older.done_cycle) continue;
      rise = -1;
      for (longint e = previous.close_cycle; e < current.open_cycle; e++) begin
        if (ready_after[e]) begin
          rise = e;
          break;
        end
      end
      if (rise < 0) begin
        ready_failures++;
        report($sformatf("batch %0d was taken at edge %0d with prim_ready low since edge %0d", current.number,
                         current.open_cycle, previous.close_cycle));
        continue;
      end
      distance = rise - older.done_cycle;
      ready_cases++;
      if (distance == COMPLETION_TO_READY) ready_at_bound++;
      if (ready_cases == 1 || distance < least_ready_distance) least_ready_distance = distance;
      if (distance < COMPLETION_TO_READY) begin
        ready_failures++;
        report($sformatf("prim_ready rose for batch %0d's opening word at edge %0d, %0d edges after batch %0d's last write response at edge %0d, below %0d",
                         current.number, rise, distance, older.number, older.done_cycle, COMPLETION_TO_READY));
      end
    end
  endtask

  // STATUS across each close
  int reads_checked;
  int reads_across_close;
  int reads_after_close;
  bit offset_seen [int];

  task automatic check_status();
    longint window_first[$];
    longint window_last[$];
    longint closes[$];
    longint dones[$];
    int owner[$];
    batch_record record;
    longint first;
    longint last;
    int w;
    int c;

    // Merge the windows of all batches, each from its open as STATUS sees it to the edge before its last response
    foreach (board.completed[k]) begin
      record = board.completed[k];
      first = record.open_cycle + STATUS_OPEN_DELAY;
      if (first > record.close_cycle) first = record.close_cycle;
      last = record.done_cycle - 1;
      closes.push_back(record.close_cycle);
      dones.push_back(record.done_cycle);
      if (window_first.size() > 0 && first <= window_last[$] + 1) begin
        if (last > window_last[$]) window_last[$] = last;
      end else begin
        window_first.push_back(first);
        window_last.push_back(last);
        owner.push_back(record.number);
      end
    end

    reads_checked = 0;
    reads_across_close = 0;
    reads_after_close = 0;
    w = 0;
    c = 0;
    foreach (reads[r]) begin
      while (w < window_first.size() && window_last[w] < reads[r].last_state) w++;
      if (w >= window_first.size()) break;
      if (reads[r].first_state < window_first[w]) continue;
      reads_checked++;
      if ((reads[r].value & 32'h300) == 0) begin
        status_failures++;
        report($sformatf("STATUS reads 0x%08h, neither open nor flushing, sampled between edges %0d and %0d inside the window of batch %0d from edge %0d to %0d",
                         reads[r].value, reads[r].first_state, reads[r].last_state, owner[w], window_first[w],
                         window_last[w]));
      end

      // Sort the read against the closes
      while (c < closes.size() && closes[c] < reads[r].first_state) c++;
      if (c < closes.size() && closes[c] <= reads[r].last_state) begin
        reads_across_close++;
        offset_seen[int'(closes[c] - reads[r].first_state)] = 1'b1;
      end else if (c > 0 && reads[r].last_state < dones[c - 1]) begin
        reads_after_close++;
      end
    end
  endtask

  // STATUS around a batch's last write response
  // Each case holds back the last response of a three-primitive batch, takes a word at the port edge t and the
  // response a few edges from t, and reads STATUS with its request placed one edge later in every case. The port
  // edge runs from before the request to past the acknowledge, so that the read samples every edge around t.
  localparam real REG_PERIOD = 9.990;
  localparam int SWEEP_WIDTH = 2;
  localparam int SWEEP_HEIGHT = 3;
  localparam int SWEEP_FORMS = 3;
  localparam string SWEEP_FORM_NAMES [SWEEP_FORMS] = '{"an empty batch", "an open", "a close"};
  localparam int RESPONSE_FIRST = -2;
  localparam int RESPONSE_LAST = 3;
  localparam int PORT_EDGE_BEFORE = 4;
  localparam int PORT_EDGE_AFTER = 2;

  int sweep_cases;
  int sweep_reads;
  int sweep_failures;
  int sweep_misplaced;

  task automatic before_edge(longint target);
    do begin
      @(negedge core_clk);
      #0.05;
    end while (core_cycle < target);
  endtask

  function automatic bit [63:0] sweep_box(bit close);
    int x;
    int y;
    x = random_range(0, SWEEP_WIDTH - 1);
    y = random_range(0, SWEEP_HEIGHT - 1);
    return prim_word(x, x + random_range(0, 1), y, y + random_range(0, 2), 1'b1, close);
  endfunction

  function automatic string edge_name(int offset);
    if (offset == 0) return "t";
    return offset > 0 ? $sformatf("t + %0d", offset) : $sformatf("t - %0d", -offset);
  endfunction

  // Form 0 takes a bare close on t, form 1 a word that only opens, form 2 the close of a batch opened earlier
  task automatic sweep_case(int form, int offset, int response_offset);
    bit [63:0] word;
    int flushing_batch;
    int bursts;
    longint request_edge;
    longint port_edge;
    longint release_edge;
    longint first;
    longint last;
    longint read_first;
    longint read_last;
    bit [31:0] value;
    bit completed;
    bit matched;
    string states;
    string misplaced;

    // Renew the entries used so far
    sweep_cases++;
    for (int i = 0; i < 64; i++) if (board.entries[i].valid == 0 && !board.entries[i].pending) program_entry(i);

    // Write the flushing batch with every response held
    u_axi.response_hold = 1'b1;
    flushing_batch = board.opened;
    for (int i = 0; i < 3; i++) u_prim.push(sweep_box(i == 2));
    wait_sent();
    while (board.pending_batches() == 0 || !board.batches[0].aw_complete || board.w_queue.size() > 0
           || board.early_beats.size() > 0)
      @(posedge core_clk);

    // Let every response but the last through
    bursts = board.b_queue.size();
    if (bursts > 1) begin
      release_edge = core_cycle + 2;
      before_edge(release_edge);
      u_axi.response_hold = 1'b0;
      before_edge(release_edge + bursts - 1);
      u_axi.response_hold = 1'b1;
    end
    wait_cycles(4);

    // Open the second batch early for a close
    if (form == 2) begin
      for (int i = 0; i < 2; i++) u_prim.push(sweep_box(1'b0));
      wait_sent();
      wait_cycles(4);
    end

    // Place the port edge and the response against the next request
    // The requester raises csr_req 1 ns after the second reg_clk edge from here. The slave raises axi_bvalid on the
    // edge before the response is taken and holds the second batch's responses from then until the read is over.
    @(posedge reg_clk);
    request_edge = first_edge_after($realtime + 2.0 * REG_PERIOD + 1.0) - 1;
    port_edge = request_edge + offset;
    release_edge = port_edge + response_offset - 1;
    first = port_edge < release_edge ? port_edge : release_edge;
    last = port_edge > release_edge + 1 ? port_edge : release_edge + 1;
    case (form)
      0: word = close_word();
      1: word = sweep_box(1'b0);
      default: word = sweep_box(1'b1);
    endcase

    fork
      begin
        @(posedge reg_clk);
        u_csr.transfer(1'b0, REG_STATUS, '0, value, completed);
      end
      begin
        for (longint e = first; e <= last; e++) begin
          before_edge(e);
          if (e == release_edge) u_axi.response_hold = 1'b0;
          if (e == release_edge + 1) u_axi.response_hold = 1'b1;
          if (e == port_edge) begin
            u_prim.push(word);
            u_prim.offer_now();
          end
        end
      end
    join

    // Check that the case took place as planned
    read_first = first_edge_after(request_time) - 1;
    read_last = first_edge_after(acknowledge_time) - 1;
    misplaced = "";
    if (!completed) misplaced = "the STATUS read did not complete";
    else if (read_first != request_edge)
      misplaced = $sformatf("csr_req rose after edge %0d, not %0d", read_first, request_edge);
    else if (u_prim.last_accept_cycle != port_edge)
      misplaced = $sformatf("the word was taken at edge %0d, not %0d", u_prim.last_accept_cycle, port_edge);
    else if (board.completed.size() == 0 || board.completed[$].number != flushing_batch)
      misplaced = $sformatf("batch %0d did not complete", flushing_batch);
    else if (board.completed[$].done_cycle != port_edge + response_offset)
      misplaced = $sformatf("batch %0d's last response was taken at edge %0d, not %0d", flushing_batch,
                            board.completed[$].done_cycle, port_edge + response_offset);
    if (misplaced != "") begin
      sweep_misplaced++;
      report($sformatf("STATUS sweep over %s at %0d edges from the request, response at %s: %s",
                       SWEEP_FORM_NAMES[form], offset, edge_name(response_offset), misplaced));
    end

    // Check the read against every port state during it
    if (completed) begin
      sweep_reads++;
      matched = 1'b0;
      states = "";
      for (longint e = read_first; e <= read_last; e++) begin
        if ((value & 32'h33F) == status_after[e]) matched = 1'b1;
        if (e == read_first) states = $sformatf("0x%03h from edge %0d", status_after[e], e);
        else if (status_after[e] != status_after[e - 1])
          states = {states, $sformatf(", 0x%03h from edge %0d", status_after[e], e)};
      end
      if (!matched) begin
        sweep_failures++;
        report($sformatf("STATUS reads 0x%08h with %s taken at edge %0d and batch %0d's last write response at edge %0d, a state never held at the ports between edges %0d and %0d (%s)",
                         value, SWEEP_FORM_NAMES[form], port_edge, flushing_batch, port_edge + response_offset,
                         read_first, read_last, states));
      end
    end

    // Close what is still open and drain
    if (form == 1) u_prim.push(close_word());
    u_axi.response_hold = 1'b0;
    drain();
  endtask

  task automatic sweep_status();
    longint longest;
    int reads_before;
    int failures_before;

    longest = 0;
    foreach (reads[r]) begin
      if (reads[r].last_state - reads[r].first_state > longest) longest = reads[r].last_state - reads[r].first_state;
    end
    sweep_cases = 0;
    sweep_reads = 0;
    sweep_failures = 0;
    sweep_misplaced = 0;
    traffic_width = SWEEP_WIDTH;
    traffic_height = SWEEP_HEIGHT;
    u_axi.no_stalls();
    csr_write(REG_SCREEN, screen_value(SWEEP_WIDTH, SWEEP_HEIGHT));
    $display("directed: STATUS sweep on a %0d x %0d screen, port edge t from %0d to %0d edges after the request, last response from %s to %s",
             SWEEP_WIDTH, SWEEP_HEIGHT, -PORT_EDGE_BEFORE, longest + PORT_EDGE_AFTER, edge_name(RESPONSE_FIRST),
             edge_name(RESPONSE_LAST));

    for (int form = 0; form < SWEEP_FORMS; form++) begin
      for (int response = RESPONSE_FIRST; response <= RESPONSE_LAST; response++) begin
        reads_before = sweep_reads;
        failures_before = sweep_failures;
        for (int offset = -PORT_EDGE_BEFORE; offset <= int'(longest) + PORT_EDGE_AFTER; offset++)
          sweep_case(form, offset, response);
        $display("directed: STATUS sweep over %s at t, last response at %s: %0d reads, %0d never held",
                 SWEEP_FORM_NAMES[form], edge_name(response), sweep_reads - reads_before,
                 sweep_failures - failures_before);
      end
    end
  endtask

  // Write every output after each core edge, when a trace file is named
  // The same run with the gates held open must write the same trace, which make check-gates-transparent compares.
  int trace_file;
  string trace_name;

  initial begin
    trace_file = 0;
    if ($value$plusargs("port_trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0) begin
        $display("directed: cannot write %s", trace_name);
        $display("DIRECTED FAIL");
        $finish;
      end
      $display("directed: writing the port trace to %s", trace_name);
    end
  end

  always @(posedge core_clk) begin
    if (trace_file != 0) begin
      #0.1;
      $fwrite(trace_file, "%0d %b %b %h %h %h %h %b %h %b %b %b %h\n", board.cycle, prim_ready, axi_awvalid, axi_awaddr,
              axi_awlen, axi_awcache, axi_awprot, axi_wvalid, axi_wdata, axi_wlast, axi_bready, csr_ack, csr_rdata);
    end
  end

  // Count the edges that each top clock gate passes
  // Index 0 to 3 are the slice gates, then the flush, west and east gates.
  localparam int GATES = 7;
  localparam int IDLE_WINDOW = 500;
  localparam int IDLE_SETTLE = 40;
  localparam string GATE_NAMES [GATES] = '{"slice 0", "slice 1", "slice 2", "slice 3", "flush", "west", "east"};

  logic [GATES-1:0] gated_clocks;
  longint gate_edges [GATES];
  bit counting_edges;

  assign gated_clocks = {dut.u_slice_clock.east_clk, dut.u_slice_clock.west_clk, dut.u_slice_clock.flush_clk,
                         dut.u_slice_clock.slice_clk};

  for (genvar g = 0; g < GATES; g++) begin : g_gate_count
    always @(posedge gated_clocks[g]) begin
      if (counting_edges) gate_edges[g]++;
    end
  end

  task automatic count_gate_edges(int cycles);
    foreach (gate_edges[g]) gate_edges[g] = 0;
    counting_edges = 1'b1;
    wait_cycles(cycles);
    counting_edges = 1'b0;
  endtask

  // Check that every gate stays closed through an idle window
  int idle_gate_edges;

  task automatic check_idle_gates(string when);
    wait_cycles(IDLE_SETTLE);
    count_gate_edges(IDLE_WINDOW);
    for (int g = 0; g < GATES; g++) begin
      $display("directed: %s gate passed %0d edges in %0d idle cycles %s", GATE_NAMES[g], gate_edges[g], IDLE_WINDOW,
               when);
      idle_gate_edges += int'(gate_edges[g]);
      if (gate_edges[g] != 0)
        report($sformatf("%s gate passed %0d edges in the idle window %s", GATE_NAMES[g], gate_edges[g], when));
    end
  endtask

  // Run
  int unsigned seed;
  int episodes;

  initial begin
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reading = 1'b0;
    reader_done = 1'b0;
    screen_pending = 1'b0;
    open_failures = 0;
    ready_failures = 0;
    status_failures = 0;
    messages = 0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    episodes = 4000;
    void'($value$plusargs("episodes=%d", episodes));
    seed_random(seed);
    board.verbose = $test$plusargs("verbose");
    $display("directed: seed %0d, %0d episodes, core_clk 1.000 ns, reg_clk 9.990 ns", seed, episodes);

    // Release both resets
    repeat (CORE_RESET_CYCLES + 4) @(posedge core_clk);
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_cycles(4);

    // Program the block
    traffic_width = 4;
    traffic_height = 4;
    csr_write(REG_SCREEN, screen_value(traffic_width, traffic_height));
    csr_write(REG_AXI_ATTR, 32'h13);
    for (int i = 0; i < 64; i++) program_entry(i);
    csr_write(REG_CTRL, 32'h1);
    u_axi.no_stalls();

    reading = 1'b1;
    fork
      read_loop();
    join_none

    for (int n = 0; n < episodes; n++) begin
      if (n % 500 == 0)
        $display("directed: episode %0d at %0.0f ns, %0d batches done, %0d STATUS reads, %0d errors", n, $realtime,
                 board.done_count, reads.size(), board.errors);

      // Change the screen size with the block idle
      // A batch that opens during the write may take either size, and the scoreboard then settles an empty batch
      // on the smaller table as soon as its beats are written.
      if (n % 40 == 39) begin
        drain();
        traffic_width = random_range(1, 16);
        traffic_height = random_range(1, 16);
        screen_request = screen_value(traffic_width, traffic_height);
        screen_pending = 1'b1;
        wait (!screen_pending);
      end
      run_episode();
    end
    drain();
    reading = 1'b0;
    wait (reader_done);
    $display("directed: traffic done at %0.0f ns, %0d batches, %0d words, %0d STATUS reads", $realtime,
             board.done_count, board.words_accepted, reads.size());

    check_opens();
    check_status();
    sweep_status();

    // Idle windows, before and after a STATUS read while idle
    idle_gate_edges = 0;
    check_idle_gates("after the traffic");
    begin
      bit [31:0] status_value;
      bit completed;
      u_csr.transfer(1'b0, REG_STATUS, 32'd0, status_value, completed);
      if (!completed) report("STATUS read while idle did not complete");
      if (status_value[9:8] != 2'b00) report($sformatf("STATUS read while idle shows 0x%08h", status_value));
    end
    check_idle_gates("after a STATUS read");

    $display("FIGURE directed_batches %0d", board.done_count);
    $display("FIGURE directed_open_pairs %0d", open_pairs);
    $display("FIGURE directed_least_open_to_open %0d", least_open_distance);
    $display("FIGURE directed_opens_at_six %0d", open_at_bound);
    $display("FIGURE directed_completion_opens %0d", ready_cases);
    $display("FIGURE directed_least_completion_to_ready %0d", least_ready_distance);
    $display("FIGURE directed_completion_opens_at_four %0d", ready_at_bound);
    $display("FIGURE directed_status_reads %0d", reads.size());
    $display("FIGURE directed_status_reads_checked %0d", reads_checked);
    $display("FIGURE directed_status_reads_across_close %0d", reads_across_close);
    $display("FIGURE directed_status_close_offsets %0d", offset_seen.size());
    $display("FIGURE directed_status_reads_after_close %0d", reads_after_close);
    $display("FIGURE directed_status_reads_around_response %0d", sweep_reads);
    $display("FIGURE directed_idle_windows 2");
    $display("FIGURE directed_idle_gated_edges %0d", idle_gate_edges);
    $display("FIGURE directed_rdata_edges %0d", rdata_edges);
    $display("FIGURE directed_rdata_changes_at_ack %0d", rdata_changes);

    // Count nothing sampled as a failure
    if (reads_across_close == 0) report("no STATUS read spanned a close");
    if (ready_cases == 0) report("no open waited on a completion");
    if (open_pairs == 0) report("no two batches opened");
    if (sweep_reads == 0) report("no STATUS read around a last write response");
    if (rdata_changes == 0) report("csr_rdata never changed at a rising csr_ack");
    $display("directed: %0d of %0d open pairs below %0d cycles apart", open_failures, open_pairs, OPEN_TO_OPEN);
    $display("directed: %0d of %0d opens after a completion with prim_ready up below %0d edges", ready_failures,
             ready_cases, COMPLETION_TO_READY);
    $display("directed: %0d of %0d checked STATUS reads neither open nor flushing", status_failures, reads_checked);
    $display("directed: %0d of %0d STATUS reads around a last write response match no port state", sweep_failures,
             sweep_reads);
    $display("directed: %0d of %0d STATUS sweep cases not placed as planned", sweep_misplaced, sweep_cases);
    $display("directed: %0d of %0d reg_clk edges with csr_rdata changed while csr_ack did not rise", rdata_failures,
             rdata_edges);
    $display("directed: %0d scoreboard errors, %0d failures of the port checks", board.errors, messages);
    if (trace_file != 0) $fclose(trace_file);
    if (board.errors == 0 && messages == 0) $display("DIRECTED PASS");
    else $display("DIRECTED FAIL");
    $finish;
  end

endmodule
