#!/bin/bash
# Prove the merger's order queue head registers and batch size copy
# The merger's own assertions are proven with the merger joined to the batch context and the AXI master as in
# mbin_top, from a reset out of any start state and then as an induction step with the reset held released.
# Usage: scripts/prove_order_queue.sh [RTL file of mbin_merge]
# Passes only when all of the merger's assertions are imported, the run from reset finds no model and an induction
# step shorter than that run is proven.
set -euo pipefail
rtl=${1:-rtl/top/mbin_merge.sv}
depth=12
merger_assertions=3
yosys_bin=${YOSYS:-yosys}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
log=$work/yosys.log

# Join the merger, the batch context and the AXI master
# All three run on one clock here. The merger and the master run on the flush clock, which is gated off only while
# no context slot is allocated, and the link's own assertions keep the merging and the planned slot allocated.
cat > "$work/order_queue_link.sv" << 'LINK'
// Merger, batch context and AXI master

module order_queue_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   len_valid,
  input  logic [3:0]   len_units [4],
  input  logic [3:0]   flush_valid,
  input  logic [63:0]  flush_data [4],
  input  logic [2:0]   flush_units [4],
  input  logic [3:0]   flush_last,
  input  logic         open_fire,
  input  logic         close_fire,
  input  logic [5:0]   cfg_width_m1,
  input  logic [5:0]   cfg_height_m1,
  input  logic         axi_awready,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic [3:0]   len_ready,
  output logic [3:0]   flush_ready,
  output logic         walk_valid,
  output logic         axi_awvalid,
  output logic         axi_wvalid
);

  logic         table_valid;
  logic [127:0] table_data;
  logic         table_ready;
  logic         data_valid;
  logic [127:0] data_data;
  logic         data_ready;
  logic         issue_valid;
  logic         issue_slot;
  logic         issue_closed;
  logic         issue_merged;
  logic [14:0]  issue_units;
  logic [27:0]  issue_base;
  logic [3:0]   issue_awcache;
  logic [2:0]   issue_awprot;
  logic [5:0]   issue_width_m1;
  logic [5:0]   issue_height_m1;
  logic         issue_end;
  logic         complete_slot;
  logic         batch_complete;
  logic         merge_valid;
  logic [5:0]  merge_width_m1;
  logic [5:0]  merge_height_m1;
  logic        merge_end;
  logic [14:0] merge_units;

  mbin_batch_context u_context (
    .clk              (clk),
    .rst_n            (rst_n),
    .open_fire        (open_fire),
    .close_fire       (close_fire),
    .cfg_width_m1     (cfg_width_m1),
    .cfg_height_m1    (cfg_height_m1),
    .cfg_awcache      (4'd0),
    .cfg_awprot       (3'd0),
    .table_base       (28'd0),
    .context_active   (),
    .context_flushing (),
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
    .complete_units   (),
    .complete         (batch_complete)
  );

  mbin_merge u_merge (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_awaddr      (),
    .axi_awlen       (),
    .axi_awcache     (),
    .axi_awprot      (),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (),
    .axi_wlast       (),
    .axi_wvalid      (axi_wvalid),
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
    .bresp_error     (),
    .table_valid     (table_valid),
    .table_data      (table_data),
    .table_ready     (table_ready),
    .data_valid      (data_valid),
    .data_data       (data_data),
    .data_ready      (data_ready)
  );

  // Open only into a free slot
  // This is mbin_batch_context's own assertion on open_fire. make prove-intake-table proves it for the opens that
  // mbin_intake sends through the east strip's registers.
  always_comb begin
    if (rst_n && open_fire) begin
      assume (!u_context.allocated[u_context.open_slot]);
    end
  end

  // Check the master's slots against the context
  // The merging slot opens again only after the master completes it, and these hold the completion behind the end
  // of the merge. plan_state is compared with 0, PLAN_IDLE, because the front end does not resolve the enum's names
  // through the hierarchy.
  always_comb begin
    if (rst_n) begin
      for (int s = 0; s < 2; s++) begin
        if (u_axi_wr.finished[s]) begin
          assert (u_context.allocated[s] && u_context.merged[s] && u_context.issued[s]);
        end
      end
      if (u_axi_wr.plan_state != 3'd0) begin
        assert (u_context.allocated[issue_slot] && !u_context.issued[issue_slot] && !u_axi_wr.finished[issue_slot]);
        assert (!u_axi_wr.merged_delay[0] || u_context.merged[issue_slot]);
        assert (!u_axi_wr.merged_delay[1] || u_context.merged[issue_slot]);
      end
    end
  end

  // Check that the merging slot stays allocated
  always_comb begin
    if (rst_n && u_merge.active) begin
      assert (u_context.allocated[u_context.merge_slot] && !u_context.merged[u_context.merge_slot]);
    end
  end

endmodule
LINK

# Leave the staging memories out
# The proof does not depend on the data that the master sends, so the memory wrapper is a black box and its read
# data is free in every cycle.
cat > "$work/sram_256x64_stub.sv" << 'STUB'
(* blackbox *)
module mbin_sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);
endmodule
STUB

read="read_slang --threads 1 $work/sram_256x64_stub.sv rtl/top/mbin_staging.sv rtl/top/mbin_axi_wr.sv \
  rtl/top/mbin_rx_fifo.sv $rtl rtl/top/mbin_batch_context.sv $work/order_queue_link.sv --top order_queue_link; \
  prep -top order_queue_link; memory_map; opt_clean; flatten; async2sync; dffunmap"

# Count the merger's assertions
# Match the file by its name alone, because the front end records a path through a link by its target.
echo "prove_order_queue: reading $rtl"
source_pattern="*$(basename "$rtl"):*"
if ! timeout 300 "$yosys_bin" -p "$read; select -assert-count $merger_assertions t:\$assert a:src=$source_pattern %i" >"$log" 2>&1; then
  grep -E "ERROR|error:" "$log" | head -3 || tail -5 "$log"
  echo "prove_order_queue: FAIL on $rtl, the design did not read with the merger's $merger_assertions assertions"
  exit 1
fi

# Run from reset
# No start state is set, because the queue slots, the head registers and the size copy have no reset.
echo "prove_order_queue: $depth cycles from reset on $rtl"
sets="-set-at 1 rst_n 0"
for step in $(seq 2 "$depth"); do
  sets="$sets -set-at $step rst_n 1"
done
if ! timeout 600 "$yosys_bin" -p "$read; sat -seq $depth -prove-asserts -set-assumes -ignore-unknown-cells $sets -verify" >"$log" 2>&1; then
  grep -oE "ERROR: .*|SAT proof finished - .*" "$log" | head -3 || tail -5 "$log"
  echo "prove_order_queue: FAIL on $rtl, an assertion failed within $depth cycles of reset"
  exit 1
fi
if ! grep -q "Import proof for assert" "$log" || ! grep -q "no model found: SUCCESS" "$log"; then
  echo "prove_order_queue: FAIL on $rtl, the run from reset imported no assertion or did not finish"
  exit 1
fi
left_out=$(grep "No SAT model available" "$log" | grep -v "(mbin_sram_256x64)" || true)
if [ -n "$left_out" ]; then
  echo "$left_out" | head -3
  echo "prove_order_queue: FAIL on $rtl, the proof left out a cell other than the staging memories"
  exit 1
fi

# Prove the induction step
echo "prove_order_queue: induction step on $rtl"
if ! timeout 600 "$yosys_bin" -p "$read; sat -tempinduct -tempinduct-inductonly -prove-asserts -set-assumes -ignore-unknown-cells -set rst_n 1 -maxsteps 8 -verify" >"$log" 2>&1; then
  grep -oE "ERROR: .*|Induction step failed.*" "$log" | tail -3 || tail -5 "$log"
  echo "prove_order_queue: FAIL on $rtl, the induction step was not proven"
  exit 1
fi
length=$(grep -o "Trying induction with length [0-9]*" "$log" | tail -1 | grep -o "[0-9]*$" || true)
if ! grep -q "Induction step proven: SUCCESS!" "$log" || [ -z "$length" ] || [ "$length" -ge "$depth" ]; then
  echo "prove_order_queue: FAIL on $rtl, no induction step shorter than the run from reset was proven"
  exit 1
fi
echo "prove_order_queue: PASS on $rtl, induction length $length, run from reset $depth cycles"
