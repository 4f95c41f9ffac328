#!/bin/bash
# Prove that a changed flush clock gate leaves the merger and the AXI master as the real one after reset
# (tests/formal/flush_gate_reset.sv)
# Without an argument the changed gate is mutant 14 of the top's mutant draw: the reset term of the flush gate's
# enable is stuck inactive, so the domain behind the gate can miss the first edge of a reset.
# Usage: scripts/prove_flush_gate_reset.sh [changed copy of mbin_slice_clock]
# Passes only when both the release check and the step check pass. A counterexample, a time-out or an unknown result
# fails.
set -euo pipefail
clock=rtl/top/mbin_slice_clock.sv
sby_bin=${SBY:-sby}
yosys_bin=${YOSYS:-yosys}
limit=${PROOF_SECONDS:-300}
reset_cycles=16

if [ $# -ge 1 ]; then
  changed=$1
  name=$(basename "$changed" .sv)
else
  changed=
  name=mutant_14
fi
work=build/flush_gate_proof/$name
rm -rf "$work"
mkdir -p "$work"

# Write the changed slice clock
if [ -z "$changed" ]; then
  sed -e "s/^  assign flush_enable = !rst_n || /  assign flush_enable = !1'b1 || /" "$clock" > "$work/clock_changed.sv"
else
  if [ ! -f "$changed" ]; then
    echo "prove_flush_gate_reset: FAIL on $name, $changed does not exist"
    exit 1
  fi
  cp "$changed" "$work/clock_changed.sv"
fi
if cmp -s "$clock" "$work/clock_changed.sv"; then
  echo "prove_flush_gate_reset: FAIL on $name, the changed slice clock is the same as $clock"
  exit 1
fi
echo "prove_flush_gate_reset: $name differs from $clock in"
diff "$clock" "$work/clock_changed.sv" || true
sed -i "s/^module mbin_slice_clock (/module mbin_slice_clock_changed (/" "$work/clock_changed.sv"

# Check that the design reads with the checks of both parts
sources="tests/formal/context_flag_cells.sv rtl/lib/mbin_clock_gate.sv rtl/lib/mbin_reset_sync.sv \
  rtl/top/mbin_reset_tree.sv rtl/top/mbin_slice_clock.sv $work/clock_changed.sv rtl/top/mbin_rx_fifo.sv \
  rtl/top/mbin_merge.sv rtl/top/mbin_staging.sv rtl/top/mbin_axi_wr.sv tests/formal/flush_gate_reset.sv"
echo "prove_flush_gate_reset: reading the design"
for step in 0 1; do
  asserts="-assert-count 2"
  if [ "$step" -eq 1 ]; then
    asserts="-assert-min 2"
  fi
  if ! timeout 300 "$yosys_bin" -p "read_slang --threads 1 $sources --top flush_gate_link -G STEP=$step; \
      prep -top flush_gate_link; async2sync; select $asserts t:\$assert a:src=*flush_gate_reset.sv:* %i; \
      select -assert-count 2 t:\$assume a:src=*flush_gate_reset.sv:* %i; \
      select -assert-count 1 w:u_changed_clock.flush_enable; \
      tee -o $work/asserts_$step.txt select -count t:\$assert a:src=*flush_gate_reset.sv:* %i" \
      > "$work/read_$step.log" 2>&1; then
    grep -E "ERROR|error:" "$work/read_$step.log" | head -3 || tail -5 "$work/read_$step.log"
    echo "prove_flush_gate_reset: FAIL on $name, the design did not read with the changed slice clock and the checks"
    exit 1
  fi
done
echo "prove_flush_gate_reset: $(grep -oE '[0-9]+' "$work/asserts_1.txt" | head -1) assertions in the step check"

# Find the flops behind each flush clock gate
# The gate's latch holds the enable that stood in the cycle before each edge, so a flop behind the gate is a flop on
# core_clk that loads only when the enable was high in that cycle. The proof runs on one clock with every such flop
# given its own gate's enable as a load enable. There must be exactly two gated clocks, those of the two domains, and
# the flops on them must be the same in number.
# The merger's and the receive FIFOs' own assertions are removed, because make prove-order-queue and make
# prove-rx-heads prove them. The staging macros are left empty and both read the same free data, which holds
# because the two domains write the same beats to the same addresses while they agree, and the ring reads only
# addresses that it wrote after reset. The read data is joined before prep, which would otherwise fold each
# undriven output into a constant of its own.
prepare="read_slang --threads 1 $(for file in $sources; do printf '%s ' "$(basename "$file")"; done)--top flush_gate_link
hierarchy -top flush_gate_link
proc
flatten
connect -set u_changed_axi.u_data_staging.macro_rdata u_real_axi.u_data_staging.macro_rdata
setundef -undriven -anyseq
prep -top flush_gate_link
chformal -remove t:\$check a:src=*flush_gate_reset.sv:* %d
memory_map
opt_clean
async2sync
dffunmap"
mkdir -p "$work/gated"
for file in $sources; do
  cp "$file" "$work/gated/"
done
echo "prove_flush_gate_reset: finding the flops behind the flush clock gates"
# Each copy's flush gate clocks its merger and AXI master, and its east gate clocks the copy of context_seen alone.
if ! (cd "$work/gated" && timeout 300 "$yosys_bin" -p "$prepare; select -set gated t:\$dff w:clk %co1:+[CLK] %d; \
    select -assert-count 4 @gated %x1:+[CLK] @gated %d; \
    select -set real_gated @gated %x1:+[CLK] w:u_real_axi.clk %i %co1:+[CLK] @gated %i; \
    select -set changed_gated @gated %x1:+[CLK] w:u_changed_axi.clk %i %co1:+[CLK] @gated %i; \
    select -set real_east w:real_east_clk %a %co1:+[CLK] @gated %i; \
    select -set changed_east w:changed_east_clk %a %co1:+[CLK] @gated %i; \
    select -assert-count 1 @real_east; select -assert-count 1 @changed_east; \
    select -assert-none @gated @real_gated %d @changed_gated %d @real_east %d @changed_east %d; \
    tee -o real.txt select -list @real_gated; tee -o changed.txt select -list @changed_gated" > read.log 2>&1); then
  grep -E "ERROR|error:" "$work/gated/read.log" | head -3 || tail -5 "$work/gated/read.log"
  echo "prove_flush_gate_reset: FAIL on $name, the gated flops are not those of the two domains and context_seen, on four gated clocks"
  exit 1
fi
real_gated=$(grep -c "/" "$work/gated/real.txt" || true)
changed_gated=$(grep -c "/" "$work/gated/changed.txt" || true)
if [ "$real_gated" -eq 0 ] || [ "$real_gated" -ne "$changed_gated" ]; then
  echo "prove_flush_gate_reset: FAIL on $name, $real_gated and $changed_gated flops behind the two gates"
  exit 1
fi
echo "prove_flush_gate_reset: $real_gated flops behind each flush clock gate"

cat > "$work/gate_map.v" << 'MAP'
module \$dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  wire clock;
  wire enable;
  \$dffe #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY), .EN_POLARITY(1'b1))
    _TECHMAP_REPLACE_ (.CLK(clock), .EN(enable), .D(D), .Q(Q));
endmodule
MAP

# Write the proof job
# Both checks are bounded. The release check starts both domains from any state, holds core_rst_n for its minimum
# length and compares them on the first cycle out of reset, three cycles after core_rst_n rises. The step check
# starts from any pair of states that meets the relation out of reset, compares the outputs and checks the relation
# again after one edge. Together they cover every cycle out of reset by induction. The step check's relation is split
# into one assertion a term, and ABC's bit-level BMC takes each in turn, which yices took more than five minutes to
# do in one call.
release_depth=$((reset_cycles + 4))
{
  echo "[tasks]"
  echo "release"
  echo "step"
  echo
  echo "[options]"
  echo "mode bmc"
  echo "release: depth $release_depth"
  echo "step: depth 2"
  echo
  echo "[engines]"
  echo "release: smtbmc yices"
  echo "step: abc bmc3"
  echo
  echo "[script]"
  echo "release: read_slang --threads 1 $(for file in $sources; do printf '%s ' "$(basename "$file")"; done)--top flush_gate_link -G STEP=0 -G RESET_CYCLES=$reset_cycles"
  echo "step: read_slang --threads 1 $(for file in $sources; do printf '%s ' "$(basename "$file")"; done)--top flush_gate_link -G STEP=1"
  echo "${prepare#*$'\n'}"
  for copy in real changed; do
    echo "select -set gated t:\$dff w:clk %co1:+[CLK] %d %x1:+[CLK] w:u_${copy}_axi.clk %i %co1:+[CLK] t:\$dff %i"
    echo "select -assert-count $real_gated @gated"
    echo "rename -enumerate -pattern ${copy}_gated_flop_% @gated"
    echo "select -set gated t:\$dff w:clk %co1:+[CLK] %d %x1:+[CLK] w:u_${copy}_axi.clk %i %co1:+[CLK] t:\$dff %i"
    echo "select -assert-count $real_gated @gated"
    echo "techmap -map gate_map.v @gated"
    echo "select -set gated w:${copy}_east_clk %a %co1:+[CLK] t:\$dff %i"
    echo "select -assert-count 1 @gated"
    echo "rename -enumerate -pattern ${copy}_east_flop_% @gated"
    echo "select -set gated w:${copy}_east_clk %a %co1:+[CLK] t:\$dff %i"
    echo "techmap -map gate_map.v @gated"
  done
  echo "cd flush_gate_link"
  for copy in real changed; do
    for index in $(seq 0 $((real_gated - 1))); do
      echo "connect -port ${copy}_gated_flop_$index EN u_${copy}_clock.flush_enable"
      echo "connect -port ${copy}_gated_flop_$index CLK clk"
    done
    echo "connect -port ${copy}_east_flop_0 EN u_${copy}_clock.east_enable"
    echo "connect -port ${copy}_east_flop_0 CLK clk"
  done
  echo "cd .."
  echo "opt_clean"
  echo "select -assert-none t:\$dff t:\$dffe %u w:clk %co1:+[CLK] %d"
  echo "select -assert-count $((2 * real_gated + 2)) t:\$dffe"
  echo
  echo "[files]"
  for file in $sources "$work/gate_map.v"; do
    echo "$(realpath "$file")"
  done
} > "$work/flush_gate_reset.sby"

# Run both checks
for task in release step; do
  echo "prove_flush_gate_reset: running the $task check on $name, up to $limit seconds"
  start=$(date +%s)
  status=0
  (cd "$work" && timeout "$limit" "$sby_bin" -f flush_gate_reset.sby "$task" > "sby_$task.log" 2>&1) || status=$?
  seconds=$(( $(date +%s) - start ))
  result=$(grep -oE "DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)" "$work/sby_$task.log" | tail -1 | grep -oE "[A-Z]+$" || true)
  if [ "$status" -eq 124 ]; then
    echo "prove_flush_gate_reset: FAIL on $name, the $task check gave no result within $limit seconds"
    exit 1
  fi
  if [ "$result" = "FAIL" ]; then
    failed=$(grep -c "summary: *failed assertion" "$work/sby_$task.log" || true)
    where=$(grep -oE "summary: *failed assertion .* step [0-9]+" "$work/sby_$task.log" | grep -oE "step [0-9]+$" | head -1 || true)
    if [ "$task" = release ]; then
      reason="the domains differ on the first cycle out of a reset of $reset_cycles cycles"
    else
      reason="the domains part after one edge out of reset"
    fi
    echo "prove_flush_gate_reset: FAIL on $name, $reason ($failed of the assertions failed at ${where:-an unknown step}," \
      "trace in $work/flush_gate_reset_$task/engine_0)"
    exit 1
  fi
  if [ "$result" != "PASS" ] || [ "$status" -ne 0 ]; then
    tail -5 "$work/sby_$task.log"
    echo "prove_flush_gate_reset: FAIL on $name, the $task check ended with ${result:-no result}"
    exit 1
  fi
  if [ "$task" = step ] && ! grep -q "No output asserted in 2 frames" "$work/sby_$task.log"; then
    echo "prove_flush_gate_reset: FAIL on $name, the step check passed without covering both cycles"
    exit 1
  fi
  echo "prove_flush_gate_reset: $task check passed in $seconds s"
  eval "${task}_seconds=$seconds"
done

echo "prove_flush_gate_reset: PASS on $name, both domains agree on the first cycle out of every reset and stay" \
  "in step until the next (release check $release_seconds s, step check $step_seconds s)"
