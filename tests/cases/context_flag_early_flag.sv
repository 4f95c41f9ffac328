// Batch context that sets the ready flag at the open

module mbin_batch_context (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        open_fire,
  input  logic        close_fire,
  input  logic [5:0]  cfg_width_m1,
  input  logic [5:0]  cfg_height_m1,
  input  logic [3:0]  cfg_awcache,
  input  logic [2:0]  cfg_awprot,
  input  logic [27:0] table_base,

  output logic        context_active,
  output logic        context_flushing,

  output logic        merge_valid,
  output logic [5:0]  merge_width_m1,
  output logic [5:0]  merge_height_m1,
  input  logic        merge_end,
  input  logic [14:0] merge_units,

  output logic        issue_valid,
  output logic        issue_slot,
  output logic        issue_closed,
  output logic        issue_merged,
  output logic [14:0] issue_units,
  output logic [27:0] issue_base,
  output logic [3:0]  issue_awcache,
  output logic [2:0]  issue_awprot,
  output logic [5:0]  issue_width_m1,
  output logic [5:0]  issue_height_m1,
  input  logic        issue_end,

  output logic        complete_slot,
  output logic [14:0] complete_units,
  input  logic        complete
);

  logic [1:0]  allocated;
  logic [1:0]  closed;
  logic [1:0]  based;
  logic [1:0]  merged;
  logic [1:0]  issued;
  logic [5:0]  width_m1 [2];
  logic [5:0]  height_m1 [2];
  logic [3:0]  awcache [2];
  logic [2:0]  awprot [2];
  logic [27:0] base [2];
  logic [14:0] units [2];

  logic open_slot;
  logic merge_slot;
  logic base_pending;
  logic base_slot;
  logic close_slot;

  // Close applies to the batch that opened last, which may be opening now
  assign close_slot = open_fire ? open_slot : !open_slot;

  // Slot pointers and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= 2'b00;
      closed <= 2'b00;
      based <= 2'b00;
      merged <= 2'b00;
      issued <= 2'b00;
      open_slot <= 1'b0;
      merge_slot <= 1'b0;
      issue_slot <= 1'b0;
      complete_slot <= 1'b0;
      base_pending <= 1'b0;
    end else begin
      base_pending <= open_fire;
      if (open_fire) begin
        allocated[open_slot] <= 1'b1;
        based[open_slot] <= 1'b1;
        merged[open_slot] <= 1'b0;
        issued[open_slot] <= 1'b0;
        open_slot <= !open_slot;
      end
      if (open_fire && !close_fire) begin
        closed[open_slot] <= 1'b0;
      end
      if (close_fire) begin
        closed[close_slot] <= 1'b1;
      end
      if (base_pending) begin
        based[base_slot] <= 1'b1;
      end
      if (merge_end) begin
        merged[merge_slot] <= 1'b1;
        merge_slot <= !merge_slot;
      end
      if (issue_end) begin
        issued[issue_slot] <= 1'b1;
        issue_slot <= !issue_slot;
      end
      if (complete) begin
        allocated[complete_slot] <= 1'b0;
        complete_slot <= !complete_slot;
      end
    end
  end

  // Captured settings
  always_ff @(posedge clk) begin
    if (open_fire) begin
      width_m1[open_slot] <= cfg_width_m1;
      height_m1[open_slot] <= cfg_height_m1;
      awcache[open_slot] <= cfg_awcache;
      awprot[open_slot] <= cfg_awprot;
      base_slot <= open_slot;
    end
    if (base_pending) begin
      base[base_slot] <= table_base;
    end
    if (merge_end) begin
      units[merge_slot] <= merge_units;
    end
  end

  // Check that every open finds its slot free, once reset has acted
  // The flag starts clear, so that a random start state before the first reset trips nothing.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && open_fire) begin
      assert (!allocated[open_slot]);
    end
  end

  assign context_active = (allocated != 2'b00);
  assign context_flushing = |(allocated & closed);

  assign merge_valid = allocated[merge_slot] && !merged[merge_slot];
  assign merge_width_m1 = width_m1[merge_slot];
  assign merge_height_m1 = height_m1[merge_slot];

  assign issue_valid = allocated[issue_slot] && based[issue_slot] && !issued[issue_slot];
  assign issue_closed = closed[issue_slot];
  assign issue_merged = merged[issue_slot];
  assign issue_units = units[issue_slot];
  assign issue_base = base[issue_slot];
  assign issue_awcache = awcache[issue_slot];
  assign issue_awprot = awprot[issue_slot];
  assign issue_width_m1 = width_m1[issue_slot];
  assign issue_height_m1 = height_m1[issue_slot];

  assign complete_units = units[complete_slot];

endmodule
