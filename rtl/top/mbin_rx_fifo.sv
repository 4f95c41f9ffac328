// Slice output receive FIFO

module mbin_rx_fifo #(
  parameter int WIDTH = 8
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

  assign head_valid = (count != 3'd0);
  assign second_valid = (count > 3'd1);
  assign head_data = entry[read_ptr];
  assign second_data = entry[read_ptr + 2'd1];

endmodule
