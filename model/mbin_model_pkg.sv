// Mataro-BIN reference model

package mbin_model_pkg;

  localparam int BATCH_PRIMS = 128;
  localparam int GROUP_PRIMS = 32;
  localparam int MAX_SIDE = 64;
  localparam int MAX_SLICE_TILES = 512;
  localparam int DENSE_UNITS = 8;

  localparam bit [31:0] ID_VALUE = 32'h4D42_0100;
  localparam bit [31:0] SCREEN_RESET = 32'h0000_1F3F;
  localparam bit [31:0] AXI_ATTR_RESET = 32'h0000_0002;

  // Register addresses
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CTRL = 8'h01;
  localparam bit [7:0] REG_SCREEN = 8'h02;
  localparam bit [7:0] REG_AXI_ATTR = 8'h03;
  localparam bit [7:0] REG_DONE_COUNT = 8'h04;
  localparam bit [7:0] REG_LAST_LENGTH = 8'h05;
  localparam bit [7:0] REG_ERROR = 8'h06;
  localparam bit [7:0] REG_TABLE_VALID_LO = 8'h07;
  localparam bit [7:0] REG_TABLE_VALID_HI = 8'h08;
  localparam bit [7:0] REG_STATUS = 8'h09;
  localparam bit [7:0] REG_BATCH_BASE = 8'h40;

  // Pack a primitive word
  function automatic bit [63:0] prim_word(int x_min, int x_max, int y_min, int y_max,
                                          bit has_prim = 1'b1, bit close = 1'b0);
    bit [63:0] word;
    word[15:0] = x_min[15:0];
    word[31:16] = x_max[15:0];
    word[46:32] = y_min[14:0];
    word[61:47] = y_max[14:0];
    word[62] = has_prim;
    word[63] = close;
    return word;
  endfunction

  // Build a bare close word
  function automatic bit [63:0] close_word();
    return prim_word(0, -1, 0, -1, 1'b0, 1'b1);
  endfunction

  // Unpack the signed box fields
  function automatic int word_x_min(bit [63:0] word);
    return int'(signed'(word[15:0]));
  endfunction

  function automatic int word_x_max(bit [63:0] word);
    return int'(signed'(word[31:16]));
  endfunction

  function automatic int word_y_min(bit [63:0] word);
    return int'(signed'(word[46:32]));
  endfunction

  function automatic int word_y_max(bit [63:0] word);
    return int'(signed'(word[61:47]));
  endfunction

  // Screen size rule
  function automatic bit screen_valid(int width, int height);
    if (width < 1 || width > MAX_SIDE || height < 1 || height > MAX_SIDE) return 1'b0;
    return ((width + 1) / 2) * ((height + 1) / 2) <= MAX_SLICE_TILES;
  endfunction

  function automatic bit [31:0] screen_value(int width, int height);
    bit [31:0] value;
    value = '0;
    value[5:0] = 6'(width - 1);
    value[13:8] = 6'(height - 1);
    return value;
  endfunction

  function automatic int screen_width(bit [31:0] value);
    return int'(value[5:0]) + 1;
  endfunction

  function automatic int screen_height(bit [31:0] value);
    return int'(value[13:8]) + 1;
  endfunction

  // Clip a box to the screen
  function automatic bit clip_box(bit [63:0] word, int width, int height,
                                  output int x0, output int x1, output int y0, output int y1);
    x0 = word_x_min(word) < 0 ? 0 : word_x_min(word);
    x1 = word_x_max(word) > width - 1 ? width - 1 : word_x_max(word);
    y0 = word_y_min(word) < 0 ? 0 : word_y_min(word);
    y1 = word_y_max(word) > height - 1 ? height - 1 : word_y_max(word);
    return x0 <= x1 && y0 <= y1;
  endfunction

  function automatic bit touches(bit [63:0] word, int x, int y);
    return word_x_min(word) <= x && x <= word_x_max(word) &&
           word_y_min(word) <= y && y <= word_y_max(word);
  endfunction

  // Slice of a tile and its scan index there
  function automatic int slice_of_tile(int x, int y);
    return 2 * (y % 2) + (x % 2);
  endfunction

  function automatic int slice_scan_index(int x, int y, int width);
    int slice_width;
    slice_width = (width + 1 - (x % 2)) / 2;
    return (y / 2) * slice_width + x / 2;
  endfunction

  function automatic int slice_tiles(int slice, int width, int height);
    return ((width + 1 - (slice % 2)) / 2) * ((height + 1 - (slice / 2)) / 2);
  endfunction

  // Count runs of ones
  function automatic int run_count(bit [127:0] word);
    int runs;
    runs = 0;
    for (int i = 0; i < 128; i++) begin
      if (word[i] && (i == 0 || !word[i - 1])) runs++;
    end
    return runs;
  endfunction

  // Encode one tile record
  function automatic int encode_record(bit [127:0] word, output bit [15:0] units [DENSE_UNITS]);
    int runs;
    int start;
    int count;
    for (int j = 0; j < DENSE_UNITS; j++) units[j] = '0;
    runs = run_count(word);
    if (runs >= DENSE_UNITS) begin
      for (int j = 0; j < DENSE_UNITS; j++) units[j] = word[16 * j +: 16];
      return DENSE_UNITS;
    end
    count = 0;
    start = -1;
    for (int i = 0; i <= 128; i++) begin
      if (i < 128 && word[i] && start < 0) start = i;
      if ((i == 128 || !word[i]) && start >= 0) begin
        units[count][7:0] = 8'(start);
        units[count][15:8] = 8'(i - start);
        count++;
        start = -1;
      end
    end
    return runs;
  endfunction

  // Number of 128-bit beats for a count of 16-bit units
  function automatic int beats_of_units(int units);
    return (units + 7) / 8;
  endfunction

  // One batch: configuration, primitives, and its memory image
  class mbin_batch;
    int width;
    int height;
    bit [31:0] base;
    bit [63:0] prims[$];
    bit [127:0] tile_word[];
    int offset[];
    bit [15:0] data_unit[$];
    int table_beats;
    int data_beats;
    bit [127:0] image[];
    bit built;

    function new(int width, int height, bit [31:0] base);
      this.width = width;
      this.height = height;
      this.base = {base[31:4], 4'h0};
      this.table_beats = beats_of_units(width * height + 1);
      this.data_beats = 0;
      this.built = 1'b0;
    endfunction

    function int tiles();
      return width * height;
    endfunction

    // Append a primitive at the next bit index
    function void add_prim(bit [63:0] word);
      prims.push_back(word);
    endfunction

    function int prim_count();
      return prims.size();
    endfunction

    // Work out tile words, offsets, records and beats
    function void build();
      int x0;
      int x1;
      int y0;
      int y1;
      int length;
      bit [15:0] units [DENSE_UNITS];

      tile_word = new[tiles()];
      foreach (tile_word[t]) tile_word[t] = '0;
      foreach (prims[i]) begin
        if (clip_box(prims[i], width, height, x0, x1, y0, y1)) begin
          for (int y = y0; y <= y1; y++) begin
            for (int x = x0; x <= x1; x++) tile_word[y * width + x][i] = 1'b1;
          end
        end
      end

      offset = new[tiles() + 1];
      data_unit.delete();
      for (int t = 0; t < tiles(); t++) begin
        offset[t] = data_unit.size();
        length = encode_record(tile_word[t], units);
        for (int j = 0; j < length; j++) data_unit.push_back(units[j]);
      end
      offset[tiles()] = data_unit.size();

      data_beats = beats_of_units(data_unit.size());
      image = new[table_beats + data_beats];
      foreach (image[b]) image[b] = '0;
      foreach (offset[e]) image[e / 8][16 * (e % 8) +: 16] = 16'(offset[e]);
      foreach (data_unit[u]) image[table_beats + u / 8][16 * (u % 8) +: 16] = data_unit[u];
      built = 1'b1;
    endfunction

    function int data_length();
      return data_unit.size();
    endfunction

    function int record_length(int tile);
      return offset[tile + 1] - offset[tile];
    endfunction

    function int beat_count();
      return table_beats + data_beats;
    endfunction

    function bit [31:0] beat_address(int beat);
      return base + 32'(16 * beat);
    endfunction

    // Region of an address: 0 table, 1 data, -1 outside the batch
    function int region_of(bit [31:0] address);
      longint offset_bytes;
      offset_bytes = longint'(address) - longint'(base);
      if (offset_bytes < 0) return -1;
      if (offset_bytes < 16 * table_beats) return 0;
      if (built && offset_bytes < 16 * (table_beats + data_beats)) return 1;
      return -1;
    endfunction

    function int beat_index(bit [31:0] address);
      return int'((longint'(address) - longint'(base)) / 16);
    endfunction

    // Tile columns of 32 primitives merged for this batch
    function longint merge_columns();
      return longint'(tiles()) * longint'((prims.size() + GROUP_PRIMS - 1) / GROUP_PRIMS);
    endfunction

    function string describe();
      return $sformatf("%0dx%0d at 0x%08h, %0d primitives", width, height, base, prims.size());
    endfunction

    // Name a beat for messages
    function string beat_name(int beat);
      if (beat < table_beats) return $sformatf("table beat %0d (entries %0d to %0d)", beat, 8 * beat, 8 * beat + 7);
      return $sformatf("data beat %0d (units %0d to %0d)", beat - table_beats,
                       8 * (beat - table_beats), 8 * (beat - table_beats) + 7);
    endfunction
  endclass

endpackage
