// Mataro-BIN testbench scoreboard

package mbin_tb_pkg;

  import mbin_model_pkg::*;

  // Seeded random source, shared by every bench process
  int unsigned random_state = 32'h2545_F491;

  function automatic void seed_random(int unsigned seed);
    random_state = seed ^ 32'h9E37_79B9;
    if (random_state == 0) random_state = 32'h2545_F491;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // One AXI burst as seen at the slave
  class axi_burst;
    bit [31:0] address;
    int length;
    int beats_done;
    bit write_done;
    longint done_cycle;
    longint response_due;
    int batch_number;
    bit has_batch;
  endclass

  // One W beat accepted before its address
  class axi_beat;
    bit [127:0] data;
    bit [15:0] strobe;
    bit last;
    longint cycle;
  endclass

  // Batch table entry as the bench believes it to be
  class table_entry;
    bit [27:0] base_option[$];
    int valid;
    bit pending;
    bit [27:0] pending_base;
    bit raced;
    bit consumed;
    bit uncertain;
  endclass

  // One batch from its opening to its last response
  class expected_batch;
    int number;
    int entry;
    mbin_batch candidate[$];
    bit alive[$];
    bit [6:0] attribute_option[$];
    bit closed;
    bit aw_complete;
    bit done;
    bit error_response;
    longint open_cycle;
    longint close_cycle;
    longint first_w_cycle;
    longint done_cycle;
    bit addressed[bit [31:0]];
    int bursts_issued;
    int bursts_answered;
    int beats_written;
    int raced_entry;
    string mismatch;

    function new(int number, int entry);
      this.number = number;
      this.entry = entry;
      closed = 1'b0;
      aw_complete = 1'b0;
      done = 1'b0;
      error_response = 1'b0;
      first_w_cycle = -1;
      bursts_issued = 0;
      bursts_answered = 0;
      beats_written = 0;
      raced_entry = -1;
      mismatch = "";
    endfunction

    function int alive_count();
      int count;
      count = 0;
      foreach (alive[i]) if (alive[i]) count++;
      return count;
    endfunction

    function mbin_batch chosen();
      foreach (alive[i]) if (alive[i]) return candidate[i];
      return candidate[0];
    endfunction

    function string describe();
      return $sformatf("batch %0d (entry %0d, %s%s)", number, entry, chosen().describe(),
                       alive_count() > 1 ? ", open choice" : "");
    endfunction
  endclass

  // Completed batch record for figures
  class batch_record;
    int number;
    int prims;
    longint merge_columns;
    longint open_cycle;
    longint close_cycle;
    longint first_w_cycle;
    longint done_cycle;
    int data_length;
    int width;
    int height;
    bit [31:0] base;
  endclass

  class mbin_scoreboard;
    int errors;
    int max_messages;
    longint cycle;
    bit verbose;

    // Register shadow
    bit [31:0] ctrl_option[$];
    bit [31:0] screen_option[$];
    bit [31:0] attr_option[$];
    bit ctrl_uncertain;
    bit screen_uncertain;
    bit attr_uncertain;
    table_entry entries[64];
    int next_entry;
    int opened;
    bit expect_bresp_error;
    bit expect_screen_error;

    // Intake state
    expected_batch open_batch;
    int open_prims;

    // Batches waiting for writes or responses, oldest first
    expected_batch batches[$];
    axi_burst w_queue[$];
    axi_burst b_queue[$];
    axi_beat early_beats[$];
    batch_record completed[$];
    int done_count;
    int last_length;
    int words_accepted;
    int response_delay_min;
    int response_delay_max;

    function new();
      response_delay_min = 0;
      response_delay_max = 0;
      errors = 0;
      max_messages = 40;
      cycle = 0;
      verbose = 1'b0;
      for (int i = 0; i < 64; i++) begin
        entries[i] = new();
        entries[i].valid = 0;
        entries[i].pending = 1'b0;
        entries[i].uncertain = 1'b0;
      end
      core_reset();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= max_messages) $display("CHECK FAIL cycle %0d: %s", cycle, message);
    endfunction

    function void note(string message);
      if (verbose) $display("  cycle %0d: %s", cycle, message);
    endfunction

    // Return the core domain to its reset state
    function void core_reset();
      ctrl_option = '{32'h0};
      screen_option = '{SCREEN_RESET};
      attr_option = '{AXI_ATTR_RESET};
      ctrl_uncertain = 1'b0;
      screen_uncertain = 1'b0;
      attr_uncertain = 1'b0;
      foreach (entries[i]) begin
        entries[i].valid = 0;
        if (entries[i].pending) entries[i].uncertain = 1'b1;
      end
      next_entry = 0;
      opened = 0;
      expect_bresp_error = 1'b0;
      expect_screen_error = 1'b0;
      open_batch = null;
      open_prims = 0;
      batches.delete();
      w_queue.delete();
      b_queue.delete();
      early_beats.delete();
      done_count = 0;
      last_length = 0;
    endfunction

    // A core reset that meets a register write leaves its outcome open
    function void core_reset_during_write(bit [7:0] address, bit [31:0] data);
      case (address)
        REG_CTRL: begin
          add_option(ctrl_option, {31'h0, data[0]});
          ctrl_uncertain = 1'b1;
        end
        REG_SCREEN: begin
          if (screen_valid(screen_width(data), screen_height(data))) add_option(screen_option, data & 32'h3F3F);
          screen_uncertain = 1'b1;
        end
        REG_AXI_ATTR: begin
          add_option(attr_option, data & 32'h7F);
          attr_uncertain = 1'b1;
        end
        default: ;
      endcase
    endfunction

    function void add_option(ref bit [31:0] options[$], input bit [31:0] value);
      foreach (options[i]) if (options[i] == value) return;
      options.push_back(value);
    endfunction

    function bit has_option(bit [31:0] options[$], bit [31:0] value);
      foreach (options[i]) if (options[i] == value) return 1'b1;
      return 1'b0;
    endfunction

    // Register write raised on the port
    function void write_start(bit [7:0] address, bit [31:0] data);
      int index;
      case (address)
        REG_CTRL: add_option(ctrl_option, {31'h0, data[0]});
        REG_SCREEN: begin
          if (screen_valid(screen_width(data), screen_height(data))) add_option(screen_option, data & 32'h3F3F);
        end
        REG_AXI_ATTR: add_option(attr_option, data & 32'h7F);
        default: begin
          if (address >= REG_BATCH_BASE && address < REG_BATCH_BASE + 64) begin
            index = int'(address - REG_BATCH_BASE);
            entries[index].pending = 1'b1;
            entries[index].pending_base = data[27:0];
            entries[index].raced = 1'b0;
            entries[index].consumed = 1'b0;
          end
        end
      endcase
    endfunction

    // Register write acknowledged, or cut by a register reset
    function void write_end(bit [7:0] address, bit [31:0] data, bit completed);
      int index;
      case (address)
        REG_CTRL: begin
          if (completed && !ctrl_uncertain) ctrl_option = '{{31'h0, data[0]}};
          ctrl_uncertain = 1'b0;
        end
        REG_SCREEN: begin
          if (screen_valid(screen_width(data), screen_height(data))) begin
            if (completed && !screen_uncertain) screen_option = '{data & 32'h3F3F};
          end else if (completed) begin
            expect_screen_error = 1'b1;
          end
          screen_uncertain = 1'b0;
        end
        REG_AXI_ATTR: begin
          if (completed && !attr_uncertain) attr_option = '{data & 32'h7F};
          attr_uncertain = 1'b0;
        end
        default: begin
          if (address >= REG_BATCH_BASE && address < REG_BATCH_BASE + 64) begin
            index = int'(address - REG_BATCH_BASE);
            table_write_end(entries[index], data[27:0], completed);
          end
        end
      endcase
    endfunction

    function void table_write_end(table_entry entry, bit [27:0] base, bit completed);
      bit found;
      if (completed && !entry.uncertain) begin
        entry.base_option = '{base};
        if (entry.consumed) entry.valid = 0;
        else if (entry.raced) entry.valid = 2;
        else entry.valid = 1;
      end else begin
        found = 1'b0;
        foreach (entry.base_option[i]) if (entry.base_option[i] == base) found = 1'b1;
        if (!found) entry.base_option.push_back(base);
        if (!entry.consumed) entry.valid = 2;
      end
      entry.pending = 1'b0;
      entry.uncertain = 1'b0;
    endfunction

    // Settle a register from a read after an open outcome
    function void resolve(bit [7:0] address, bit [31:0] value);
      int index;
      case (address)
        REG_CTRL: begin
          if (!has_option(ctrl_option, value & 32'h1))
            fail($sformatf("CTRL reads 0x%08h, not a value written", value));
          ctrl_option = '{value & 32'h1};
        end
        REG_SCREEN: begin
          if (!has_option(screen_option, value & 32'h3F3F))
            fail($sformatf("SCREEN reads 0x%08h, not a value written", value));
          screen_option = '{value & 32'h3F3F};
        end
        REG_AXI_ATTR: begin
          if (!has_option(attr_option, value & 32'h7F))
            fail($sformatf("AXI_ATTR reads 0x%08h, not a value written", value));
          attr_option = '{value & 32'h7F};
        end
        default: begin
          if (address >= REG_BATCH_BASE && address < REG_BATCH_BASE + 64) begin
            index = int'(address - REG_BATCH_BASE);
            if (entries[index].base_option.size() > 0) begin
              bit found;
              found = 1'b0;
              foreach (entries[index].base_option[i]) if (entries[index].base_option[i] == value[27:0]) found = 1'b1;
              if (!found) fail($sformatf("BATCH_BASE[%0d] reads 0x%07h, not a value written", index, value[27:0]));
            end
            entries[index].base_option = '{value[27:0]};
          end
        end
      endcase
    endfunction

    function void resolve_valid(int index, bit valid);
      if (entries[index].valid != 2 && entries[index].valid != int'(valid))
        fail($sformatf("table entry %0d valid flag reads %0d, expected %0d", index, valid, entries[index].valid));
      entries[index].valid = int'(valid);
    endfunction

    function bit [63:0] expected_valid_flags(output bit [63:0] known);
      bit [63:0] flags;
      for (int i = 0; i < 64; i++) begin
        flags[i] = entries[i].valid == 1;
        known[i] = entries[i].valid != 2 && !entries[i].pending;
      end
      return flags;
    endfunction

    // Primitive word taken by the block
    function void accept_word(bit [63:0] word);
      bit has_prim;
      bit close;
      has_prim = word[62];
      close = word[63];
      words_accepted++;
      if (!has_prim && !close) return;
      if (open_batch == null) open_new();
      if (has_prim) begin
        foreach (open_batch.candidate[i]) open_batch.candidate[i].add_prim(word);
        open_prims++;
      end
      if (close || open_prims == BATCH_PRIMS) close_open();
    endfunction

    function void open_new();
      table_entry entry;
      bit [27:0] bases[$];
      bit [31:0] screens[$];
      expected_batch batch;
      mbin_batch candidate;
      bit enabled;
      int width;
      int height;
      bit [31:0] address;

      entry = entries[next_entry];
      batch = new(opened, next_entry);
      batch.open_cycle = cycle;

      enabled = 1'b0;
      foreach (ctrl_option[i]) if (ctrl_option[i][0]) enabled = 1'b1;
      if (!enabled) fail($sformatf("batch %0d opened while CTRL.ENABLE is clear", opened));

      // Take every base that the entry can hold at this moment
      if (entry.valid != 0) foreach (entry.base_option[i]) bases.push_back(entry.base_option[i]);
      if (entry.pending) begin
        bases.push_back(entry.pending_base);
        if (entry.valid != 0) begin
          entry.raced = 1'b1;
          batch.raced_entry = next_entry;
        end else begin
          entry.consumed = 1'b1;
        end
      end
      if (bases.size() == 0) begin
        fail($sformatf("batch %0d opened on invalid table entry %0d", opened, next_entry));
        bases.push_back(28'h0);
      end
      entry.valid = entry.pending && entry.valid != 0 ? 2 : 0;

      // Pass plain variables to new(), because Verilator 5.046 passes 0 for a function call there
      screens = screen_option;
      foreach (screens[s]) begin
        foreach (bases[b]) begin
          width = screen_width(screens[s]);
          height = screen_height(screens[s]);
          address = {bases[b], 4'h0};
          candidate = new(width, height, address);
          batch.candidate.push_back(candidate);
          batch.alive.push_back(1'b1);
        end
      end
      foreach (attr_option[i]) batch.attribute_option.push_back(attr_option[i][6:0]);

      note($sformatf("open batch %0d on entry %0d, %0d candidates", opened, next_entry, batch.candidate.size()));
      open_batch = batch;
      open_prims = 0;
      batches.push_back(batch);
      opened++;
      next_entry = (next_entry + 1) % 64;
    endfunction

    function void close_open();
      foreach (open_batch.candidate[i]) open_batch.candidate[i].build();
      open_batch.closed = 1'b1;
      open_batch.close_cycle = cycle;
      note($sformatf("close %s", open_batch.describe()));
      update_complete(open_batch);
      open_batch = null;
      open_prims = 0;
    endfunction

    function bit batch_open();
      return open_batch != null;
    endfunction

    function int open_primitives();
      return open_prims;
    endfunction

    // Batch that the next write address belongs to
    function expected_batch address_batch();
      foreach (batches[i]) if (!batches[i].aw_complete) return batches[i];
      return null;
    endfunction

    function expected_batch find_batch(int number);
      foreach (batches[i]) if (batches[i].number == number) return batches[i];
      return null;
    endfunction

    function void update_complete(expected_batch batch);
      bit complete;
      if (!batch.closed || batch.aw_complete) return;
      complete = 1'b0;
      foreach (batch.candidate[i])
        if (batch.alive[i] && batch.addressed.size() == batch.candidate[i].beat_count()) complete = 1'b1;
      if (!complete) return;
      foreach (batch.alive[i])
        if (batch.addressed.size() != batch.candidate[i].beat_count()) batch.alive[i] = 1'b0;
      batch.aw_complete = 1'b1;
    endfunction

    // Write address handshake
    function void on_address(bit [31:0] address, bit [7:0] length, bit [2:0] size, bit [1:0] burst,
                             bit [3:0] cache, bit [2:0] prot);
      expected_batch batch;
      axi_burst entry;
      bit [31:0] beat_address;
      bit attribute_found;
      bit [31:0] last_address;

      if (size != 3'd4) fail($sformatf("AW 0x%08h: awsize %0d, expected 4", address, size));
      if (burst != 2'd1) fail($sformatf("AW 0x%08h: awburst %0d, expected 1 (INCR)", address, burst));
      if (length > 8'd15) fail($sformatf("AW 0x%08h: awlen %0d above 15", address, length));
      if (address[3:0] != 4'h0) fail($sformatf("AW 0x%08h: address not aligned to 16 bytes", address));
      if (int'(address[11:0]) + 16 * (int'(length) + 1) > 4096)
        fail($sformatf("AW 0x%08h awlen %0d crosses a 4 KB boundary", address, length));

      entry = new();
      entry.address = address;
      entry.length = int'(length);
      entry.beats_done = 0;
      entry.write_done = 1'b0;
      entry.has_batch = 1'b0;

      batch = address_batch();
      if (batch == null) begin
        fail($sformatf("AW 0x%08h awlen %0d with no batch waiting for writes", address, length));
      end else begin
        entry.has_batch = 1'b1;
        entry.batch_number = batch.number;
        attribute_found = 1'b0;
        foreach (batch.attribute_option[i]) if (batch.attribute_option[i] == {prot, cache}) attribute_found = 1'b1;
        if (!attribute_found)
          fail($sformatf("AW 0x%08h of batch %0d: awcache %0d awprot %0d, expected AXI_ATTR 0x%02h",
                         address, batch.number, cache, prot, batch.attribute_option[0]));

        last_address = address + 32'(16 * int'(length));
        foreach (batch.candidate[i]) begin
          if (batch.alive[i]) begin
            int first_region;
            first_region = batch.candidate[i].region_of(address);
            if (first_region < 0 || first_region != batch.candidate[i].region_of(last_address)) batch.alive[i] = 1'b0;
          end
        end
        if (batch.alive_count() == 0) begin
          fail($sformatf("AW 0x%08h awlen %0d is not within one region of %s%s", address, length,
                         batch.candidate[0].describe(), batch.closed ? "" : " (batch still open)"));
          batch.alive[0] = 1'b1;
        end

        for (int b = 0; b <= int'(length); b++) begin
          beat_address = address + 32'(16 * b);
          if (batch.addressed.exists(beat_address))
            fail($sformatf("beat 0x%08h of batch %0d addressed twice", beat_address, batch.number));
          batch.addressed[beat_address] = 1'b1;
        end
        batch.bursts_issued++;
        update_complete(batch);
      end

      w_queue.push_back(entry);
      b_queue.push_back(entry);
      match_beats();
    endfunction

    // Write data handshake
    function void on_data(bit [127:0] data, bit [15:0] strobe, bit last);
      axi_beat beat;
      beat = new();
      beat.data = data;
      beat.strobe = strobe;
      beat.last = last;
      beat.cycle = cycle;
      early_beats.push_back(beat);
      match_beats();
    endfunction

    function void match_beats();
      axi_beat beat;
      axi_burst burst;
      bit [31:0] address;
      while (early_beats.size() > 0 && w_queue.size() > 0) begin
        beat = early_beats.pop_front();
        burst = w_queue[0];
        address = burst.address + 32'(16 * burst.beats_done);
        if (beat.strobe != 16'hFFFF) fail($sformatf("W beat 0x%08h: wstrb 0x%04h, expected all ones", address, beat.strobe));
        if (beat.last != (burst.beats_done == burst.length))
          fail($sformatf("W beat %0d of burst 0x%08h awlen %0d: wlast %0d", burst.beats_done, burst.address,
                         burst.length, beat.last));
        if (burst.has_batch) check_beat(find_batch(burst.batch_number), address, beat.data, beat.cycle);
        burst.beats_done++;
        if (burst.beats_done > burst.length) begin
          burst.write_done = 1'b1;
          burst.done_cycle = cycle;
          burst.response_due = cycle + longint'(random_range(response_delay_min, response_delay_max));
          void'(w_queue.pop_front());
        end
      end
    endfunction

    function void check_beat(expected_batch batch, bit [31:0] address, bit [127:0] data, longint beat_cycle);
      mbin_batch candidate;
      int index;
      string message;
      if (batch == null) return;
      if (!batch.closed) begin
        fail($sformatf("W beat 0x%08h of batch %0d before its close", address, batch.number));
        return;
      end
      if (batch.first_w_cycle < 0) begin
        batch.first_w_cycle = beat_cycle;
        if (address != batch.chosen().base)
          fail($sformatf("first W beat of batch %0d is at 0x%08h, not table beat 0 at 0x%08h", batch.number,
                         address, batch.chosen().base));
      end
      message = "";
      foreach (batch.candidate[i]) begin
        if (batch.alive[i]) begin
          candidate = batch.candidate[i];
          index = candidate.beat_index(address);
          if (index < 0 || index >= candidate.beat_count()) begin
            batch.alive[i] = 1'b0;
          end else if (candidate.image[index] != data) begin
            if (message == "")
              message = $sformatf("batch %0d (%s) %s at 0x%08h: expected %032h, seen %032h", batch.number,
                                  candidate.describe(), candidate.beat_name(index), address,
                                  candidate.image[index], data);
            batch.alive[i] = 1'b0;
          end
        end
      end
      if (batch.alive_count() == 0) begin
        fail(message == "" ? $sformatf("W beat 0x%08h matches no candidate of batch %0d", address, batch.number)
                           : message);
        batch.alive[0] = 1'b1;
      end
      batch.beats_written++;
    endfunction

    // Write response handshake
    function void on_response(bit [1:0] response);
      axi_burst burst;
      expected_batch batch;
      batch_record record;
      if (b_queue.size() == 0) begin
        fail("B response with no burst outstanding");
        return;
      end
      burst = b_queue.pop_front();
      if (!burst.write_done) fail($sformatf("B response for burst 0x%08h before its last W beat", burst.address));
      if (response != 2'b00) expect_bresp_error = 1'b1;
      if (!burst.has_batch) return;
      batch = find_batch(burst.batch_number);
      if (batch == null) return;
      batch.bursts_answered++;
      if (response != 2'b00) batch.error_response = 1'b1;
      if (!batch.aw_complete || batch.bursts_answered != batch.bursts_issued) return;

      batch.done = 1'b1;
      batch.done_cycle = cycle;
      if (batches[0] != batch) fail($sformatf("batch %0d completed ahead of batch %0d", batch.number, batches[0].number));
      void'(batches.pop_front());
      done_count++;
      last_length = batch.chosen().data_length();

      record = new();
      record.number = batch.number;
      record.prims = batch.chosen().prim_count();
      record.merge_columns = batch.chosen().merge_columns();
      record.open_cycle = batch.open_cycle;
      record.close_cycle = batch.close_cycle;
      record.first_w_cycle = batch.first_w_cycle;
      record.done_cycle = batch.done_cycle;
      record.data_length = batch.chosen().data_length();
      record.width = batch.chosen().width;
      record.height = batch.chosen().height;
      record.base = batch.chosen().base;
      completed.push_back(record);
      note($sformatf("done %s, %0d beats", batch.describe(), batch.beats_written));
    endfunction

    // Bursts whose response the slave can give now
    function bit response_ready();
      return b_queue.size() > 0 && b_queue[0].write_done && cycle >= b_queue[0].response_due;
    endfunction

    // Beats already addressed and not yet taken
    function int addressed_beats_left();
      int credit;
      credit = 0;
      foreach (w_queue[i]) credit += w_queue[i].length + 1 - w_queue[i].beats_done;
      return credit - early_beats.size();
    endfunction

    function bit idle();
      return open_batch == null && batches.size() == 0 && b_queue.size() == 0 && early_beats.size() == 0;
    endfunction

    function int pending_batches();
      return batches.size();
    endfunction
  endclass

  mbin_scoreboard board = new();

endpackage
