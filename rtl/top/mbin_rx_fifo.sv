// Slice output receive FIFO

module mbin_rx_fifo #(
  parameter int WIDTH = 8,
  // Top bits of the head and second word that are kept in registers
  parameter int HELD = WIDTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             second_valid,
  output logic [WIDTH-1:0] second_data,
  input  logic [1:0]       pop_count
);

  logic [WIDTH-1:0] entry [4];
  logic [1:0]       read_ptr;
  logic [1:0]       write_ptr;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic             push;

  // Land each word in a register first
  // The word comes from a slice across the centre channel, so it and its valid are taken into registers ahead of
  // the write select, and the ready that went with it is kept beside them.
  logic             land_valid;
  logic             land_ready;
  logic [WIDTH-1:0] land_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      land_ready <= 1'b0;
    end else begin
      land_valid <= in_valid;
      land_ready <= in_ready;
    end
  end

  always_ff @(posedge clk) begin
    land_data <= in_data;
  end

  assign push = land_valid && land_ready;
  assign count_next = count + {2'b00, push} - {1'b0, pop_count};

  // Pointers and ready
  // Ready is registered, so it is raised only while a word can still be taken after the next edge. A word taken
  // while ready is high spends a cycle in the landing register, so that ready keeps a place for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= 2'd0;
      write_ptr <= 2'd0;
      count <= 3'd0;
      in_ready <= 1'b0;
    end else begin
      read_ptr <= read_ptr + pop_count;
      write_ptr <= write_ptr + {1'b0, push};
      count <= count_next;
      in_ready <= ((count_next + {2'b00, in_ready}) < 3'd4);
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= land_data;
    end
  end

  // Head and second word's top bits in registers of their own
  // head_data and second_data are entry[read_ptr] and entry[read_ptr + 1] whenever the FIFO holds them. Selected
  // from the entries by read_ptr, their flags started the merger's worst paths after the head registers of its order
  // queue went in: -8.9 ps at SS after the clock tree into its unit count (runs/top_margin.rst, run I). The top HELD
  // bits of each, the flags that the merger decides on, are now loaded with the word that the pop moves there, taken
  // from the four entries at the read pointer after this cycle's push, so that only the pop, which comes last, selects
  // among them. The other bits are still selected by read_ptr, since they only feed the unit ring's data. In the cycle
  // after reset the held bits hold no word, as the entries then do not either.
  logic [HELD-1:0] ahead [4];
  logic [HELD-1:0] head_held;
  logic [HELD-1:0] second_held;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (push && (read_ptr + 2'(k) == write_ptr)) begin
        ahead[k] = land_data[WIDTH-1 -: HELD];
      end else begin
        ahead[k] = entry[read_ptr + 2'(k)][WIDTH-1 -: HELD];
      end
    end
  end

  always_ff @(posedge clk) begin
    head_held <= ahead[pop_count];
    second_held <= ahead[pop_count + 2'd1];
  end

  if (HELD < WIDTH) begin : g_split
    logic [WIDTH-1:0] head_entry;
    logic [WIDTH-1:0] second_entry;

    assign head_entry = entry[read_ptr];
    assign second_entry = entry[read_ptr + 2'd1];
    assign head_data = {head_held, head_entry[WIDTH-HELD-1:0]};
    assign second_data = {second_held, second_entry[WIDTH-HELD-1:0]};
  end else begin : g_whole
    assign head_data = head_held;
    assign second_data = second_held;
  end

  assign head_valid = (count != 3'd0);
  assign second_valid = (count > 3'd1);

  // Check the head registers against the entries, once reset has acted
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && head_valid) begin
      assert (head_data == entry[read_ptr]);
    end
    if (reset_seen && rst_n && second_valid) begin
      assert (second_data == entry[read_ptr + 2'd1]);
    end
  end

endmodule
