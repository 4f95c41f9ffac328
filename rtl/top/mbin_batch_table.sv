// Batch table of base addresses

module mbin_batch_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        open_fire,
  output logic        entry_ready,
  output logic [27:0] open_base,
  output logic [5:0]  next_entry,
  output logic [63:0] entry_valid,

  input  logic        access_start,
  input  logic        access_we,
  input  logic [5:0]  access_index,
  input  logic [27:0] access_wdata,
  output logic        access_done,
  output logic [27:0] access_rdata
);

  logic        pending;
  logic        perform;
  logic        write_done;
  logic        read_wait;
  logic        macro_ce;
  logic        macro_we;
  logic [5:0]  macro_addr;
  logic [27:0] macro_rdata;
  logic [63:0] valid_next;
  logic [5:0]  entry_next;

  // An open takes the macro first and a register access waits a cycle
  assign perform = pending && !open_fire;
  assign macro_ce = open_fire || perform;
  assign macro_we = !open_fire && access_we;
  assign macro_addr = open_fire ? next_entry : access_index;


  mbin_sram_64x28 u_batch_table (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (access_wdata),
    .rdata (macro_rdata)
  );

  // Valid flags and next entry
  always_comb begin
    valid_next = entry_valid;
    if (perform && access_we) begin
      valid_next[access_index] = 1'b1;
    end
    if (open_fire) begin
      valid_next[next_entry] = 1'b0;
    end
  end

  assign entry_next = next_entry + {5'd0, open_fire};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 64'd0;
      next_entry <= 6'd0;
      entry_ready <= 1'b0;
      pending <= 1'b0;
      write_done <= 1'b0;
      read_wait <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      next_entry <= entry_next;
      entry_ready <= valid_next[entry_next];
      pending <= access_start || (pending && open_fire);
      write_done <= perform && access_we;
      read_wait <= perform && !access_we;
    end
  end

  // Check that every open finds its entry valid, once reset has acted
  // The flag starts clear, so that a random start state before the first reset trips nothing.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && open_fire) begin
      assert (entry_valid[next_entry]);
    end
  end

  assign open_base = macro_rdata;
  assign access_done = write_done || read_wait;
  assign access_rdata = macro_rdata;

endmodule
