// Control and status registers

module mbin_csr (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_start,
  input  logic        access_we,
  input  logic [7:0]  access_addr,
  // No register has bits above 27
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] access_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        access_done,
  output logic [31:0] access_rdata,

  output logic        cfg_enable,
  output logic [5:0]  cfg_width_m1,
  output logic [5:0]  cfg_height_m1,
  output logic [3:0]  cfg_awcache,
  output logic [2:0]  cfg_awprot,

  input  logic        batch_complete,
  input  logic [14:0] complete_units,
  input  logic        bresp_error,
  input  logic        batch_open,
  input  logic        batch_flushing,
  input  logic [5:0]  next_entry,
  input  logic [63:0] entry_valid,

  output logic        table_start,
  output logic        table_we,
  output logic [5:0]  table_index,
  output logic [27:0] table_wdata,
  input  logic        table_done,
  input  logic [27:0] table_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4D42_0100;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    TABLE_WAIT
  } access_state_t;

  access_state_t state;

  logic [31:0] done_count;
  logic [15:0] last_length;
  logic        error_bresp;
  logic        error_screen;
  logic        screen_legal;
  logic [5:0]  half_width;
  logic [5:0]  half_height;
  logic [11:0] half_area;
  logic        table_access;
  logic        write_now;
  logic        read_now;
  logic [31:0] read_value;

  // Check the screen size rule a cycle ahead of the write
  assign half_width = {1'b0, access_wdata[5:1]} + 6'd1;
  assign half_height = {1'b0, access_wdata[13:9]} + 6'd1;
  assign half_area = half_width * half_height;

  assign table_access = (access_addr[7:6] == 2'b01);
  assign write_now = (state == EXECUTE) && !table_access && access_we;
  assign read_now = (state == EXECUTE) && !table_access && !access_we;

  assign table_start = (state == EXECUTE) && table_access;
  assign table_we = access_we;
  assign table_index = access_addr[5:0];
  assign table_wdata = access_wdata[27:0];

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      access_done <= 1'b0;
    end else begin
      access_done <= 1'b0;
      case (state)
        IDLE: begin
          if (access_start) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (table_access) begin
            state <= TABLE_WAIT;
          end else begin
            state <= IDLE;
            access_done <= 1'b1;
          end
        end
        default: begin
          if (table_done) begin
            state <= IDLE;
            access_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      screen_legal <= (half_area <= 12'd512);
    end
  end

  // Read data
  always_comb begin
    case (access_addr)
      8'h00: read_value = BLOCK_ID;
      8'h01: read_value = {31'd0, cfg_enable};
      8'h02: read_value = {18'd0, cfg_height_m1, 2'd0, cfg_width_m1};
      8'h03: read_value = {25'd0, cfg_awprot, cfg_awcache};
      8'h04: read_value = done_count;
      8'h05: read_value = {16'd0, last_length};
      8'h06: read_value = {30'd0, error_screen, error_bresp};
      8'h07: read_value = entry_valid[31:0];
      8'h08: read_value = entry_valid[63:32];
      8'h09: read_value = {22'd0, batch_flushing, batch_open, 2'd0, next_entry};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      access_rdata <= read_value;
    end else if ((state == TABLE_WAIT) && table_done && !access_we) begin
      access_rdata <= {4'd0, table_rdata};
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_width_m1 <= 6'h3F;
      cfg_height_m1 <= 6'h1F;
      cfg_awcache <= 4'h2;
      cfg_awprot <= 3'h0;
    end else if (write_now) begin
      if (access_addr == 8'h01) begin
        cfg_enable <= access_wdata[0];
      end
      if ((access_addr == 8'h02) && screen_legal) begin
        cfg_width_m1 <= access_wdata[5:0];
        cfg_height_m1 <= access_wdata[13:8];
      end
      if (access_addr == 8'h03) begin
        cfg_awcache <= access_wdata[3:0];
        cfg_awprot <= access_wdata[6:4];
      end
    end
  end

  // Status and error registers
  // A hardware event wins over a write-one-to-clear in the same cycle.
  // The count keeps its increment in a register beside it, so that the
  // completion decision only selects it. The increment of that register is
  // kept as a net of its own: synthesis otherwise turned the enable into
  // the carry in of a 32-bit ripple adder, and the completion decision then
  // ran through all of it (-9.4 ps at SS after placement, runs/top_margin.rst,
  // run I).
  logic [31:0] done_next;
  (* keep *) logic [31:0] done_step;

  assign done_step = done_next + 32'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count <= 32'd0;
      done_next <= 32'd1;
      last_length <= 16'd0;
      error_bresp <= 1'b0;
      error_screen <= 1'b0;
    end else begin
      if (batch_complete) begin
        done_count <= done_next;
        done_next <= done_step;
        last_length <= {1'b0, complete_units};
      end
      if (bresp_error) begin
        error_bresp <= 1'b1;
      end else if (write_now && (access_addr == 8'h06) && access_wdata[0]) begin
        error_bresp <= 1'b0;
      end
      if (write_now && (access_addr == 8'h02) && !screen_legal) begin
        error_screen <= 1'b1;
      end else if (write_now && (access_addr == 8'h06) && access_wdata[1]) begin
        error_screen <= 1'b0;
      end
    end
  end

endmodule
