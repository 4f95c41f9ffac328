#!/bin/bash
# Prove that a changed batch context drives the AXI master exactly as the real one (tests/formal/context_flag.sv)
# Without an argument the changed context is mutant 95 of the top's mutant draw: the ready flag of the slot that
# opens next is cleared in every cycle without an open, instead of at the open.
# Usage: scripts/prove_context_flag.sh [changed copy of mbin_batch_context]
# Passes only when the property-directed reachability engine proves the design's every assertion from reset, with
# the flag comparison among them. A counterexample, a time-out or an unknown result fails.
set -euo pipefail
context=rtl/top/mbin_batch_context.sv
sby_bin=${SBY:-sby}
yosys_bin=${YOSYS:-yosys}
limit=${PROOF_SECONDS:-1200}

if [ $# -ge 1 ]; then
  changed=$1
  name=$(basename "$changed" .sv)
else
  changed=
  name=mutant_95
fi
work=build/context_flag/$name
rm -rf "$work"
mkdir -p "$work"

# Write the changed context
# Mutant 95 inverts open_fire only where it guards the flag, so the clear moves out of the open's branch into a
# branch of its own in the same place, ahead of the set by the base.
if [ -z "$changed" ]; then
  sed -e "/^      if (open_fire) begin\$/i\\      if (!open_fire) begin\\n        based[open_slot] <= 1'b0;\\n      end" \
    -e "/^        based\[open_slot\] <= 1'b0;\$/d" "$context" > "$work/context_changed.sv"
else
  if [ ! -f "$changed" ]; then
    echo "prove_context_flag: FAIL on $name, $changed does not exist"
    exit 1
  fi
  cp "$changed" "$work/context_changed.sv"
fi
if cmp -s "$context" "$work/context_changed.sv"; then
  echo "prove_context_flag: FAIL on $name, the changed context is the same as $context"
  exit 1
fi
echo "prove_context_flag: $name differs from $context in"
diff "$context" "$work/context_changed.sv" || true
sed -i "s/^module mbin_batch_context (/module mbin_batch_context_changed (/" "$work/context_changed.sv"

# Check that the design reads with the flag comparison
sources="tests/formal/context_flag_cells.sv rtl/lib/mbin_clock_gate.sv rtl/top/mbin_slice_clock.sv \
  rtl/top/mbin_intake.sv rtl/top/mbin_batch_table.sv rtl/top/mbin_batch_context.sv $work/context_changed.sv \
  rtl/top/mbin_staging.sv rtl/top/mbin_axi_wr.sv tests/formal/context_flag.sv"
echo "prove_context_flag: reading the design"
if ! timeout 300 "$yosys_bin" -p "read_slang --threads 1 $sources --top context_flag_link; prep -top context_flag_link; \
    async2sync; select -assert-count 2 t:\$assert a:src=*context_flag.sv:* %i; select -assert-min 1 w:u_changed.based" \
    > "$work/read.log" 2>&1; then
  grep -E "ERROR|error:" "$work/read.log" | head -3 || tail -5 "$work/read.log"
  echo "prove_context_flag: FAIL on $name, the design did not read with the changed context and the comparisons"
  exit 1
fi

# Find the flops behind the clock gates
# A gate's latch holds the enable that stood in the cycle before each edge, so a flop behind the gate is a flop on
# core_clk that loads only when the enable was high in that cycle. The proof runs on one clock with every such flop
# given its gate's enable, which stops it exactly when the gate is closed. The flush gate must clock the master
# alone, the west gate the intake alone and the east gate the table, the contexts and the flush gate's copy of the
# context flag alone, and no flop may be on another gated clock. Each gate's output is found with its aliases, since
# the flattened netlist names it after a load.
prepare="read_slang --threads 1 $(for file in $sources; do printf '%s ' "$(basename "$file")"; done)--top context_flag_link
prep -top context_flag_link
flatten
setundef -undriven -anyseq
memory_map
opt_clean
async2sync
delete t:\$dff r:WIDTH=0 %i
dffunmap"
mkdir -p "$work/gated"
for file in $sources; do
  cp "$file" "$work/gated/"
done
gates="flush west east"
# The empty flops that async2sync leaves for the arguments of clocked assertions are deleted, since techmap stops on
# them. A flop belongs to a unit by its name or by its source file, since mapped memories carry no source and the flops
# that sample the RTL's clocked assertions carry no name.
declare -A owners=(
  [flush]="c:*u_axi_wr.* a:src=*mbin_axi_wr.sv* %u a:src=*mbin_staging.sv* %u"
  [west]="c:*u_intake.* a:src=*mbin_intake.sv* %u"
  [east]="c:*u_table.* c:*u_context.* %u c:*u_changed.* %u a:src=*mbin_batch_table.sv* %u a:src=*mbin_batch_context.sv* %u a:src=*context_changed.sv* %u c:*u_slice_clock.context_seen* %u")
echo "prove_context_flag: finding the flops behind the flush, west and east clock gates"
commands="$prepare; select -assert-count 3 t:\$dff %x1:+[CLK] t:\$dff %d w:clk %d"
for gate in $gates; do
  commands="$commands; select -set ${gate}_flops w:${gate}_clk %a %co1:+[CLK] t:\$dff %i"
  commands="$commands; select -assert-none @${gate}_flops ${owners[$gate]} %d"
  commands="$commands; tee -o ${gate}.txt select -list @${gate}_flops"
done
commands="$commands; select -assert-none t:\$dff w:clk %co1:+[CLK] %d @flush_flops %d @west_flops %d @east_flops %d"
if ! (cd "$work/gated" && timeout 300 "$yosys_bin" -p "$commands" > read.log 2>&1); then
  grep -E "ERROR|error:" "$work/gated/read.log" | head -3 || tail -5 "$work/gated/read.log"
  echo "prove_context_flag: FAIL on $name, the flops behind the gates are not those of their units, on three gated clocks"
  exit 1
fi
declare -A counts
gated=0
for gate in $gates; do
  counts[$gate]=$(grep -c "/" "$work/gated/$gate.txt" || true)
  if [ "${counts[$gate]}" -eq 0 ]; then
    echo "prove_context_flag: FAIL on $name, no flop was found behind the $gate clock gate"
    exit 1
  fi
  gated=$((gated + counts[$gate]))
  echo "prove_context_flag: ${counts[$gate]} flops behind the $gate clock gate"
done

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
# The master's lengths and counts are left free: the size count, the burst lengths, the beats left, the held table
# beats, the write queue count and the outstanding bursts. They decide only how long a batch's plan runs and how
# long its completion trails its issue end, so every timing of the real counts is still among those proven. The
# intake's primitive count is left free for the same reason, which lets a batch close after any word.
cuts="u_axi_wr.multiplier u_axi_wr.table_len u_axi_wr.data_end u_axi_wr.table_left u_axi_wr.data_left \
  u_axi_wr.table_held u_axi_wr.wq_count u_axi_wr.outstanding* u_intake.prim_count"
{
  echo "[options]"
  echo "mode prove"
  echo
  echo "[engines]"
  echo "abc pdr"
  echo
  echo "[script]"
  echo "$prepare"
  for gate in $gates; do
    echo "select -set gated w:${gate}_clk %a %co1:+[CLK] t:\$dff %i"
    echo "select -assert-count ${counts[$gate]} @gated"
    echo "rename -enumerate -pattern ${gate}_flop_% @gated"
  done
  echo "select -set gated t:\$dff w:clk %co1:+[CLK] %d"
  echo "select -assert-count $gated @gated"
  echo "techmap -map gate_map.v @gated"
  echo "cd context_flag_link"
  for gate in $gates; do
    for index in $(seq 0 $((counts[$gate] - 1))); do
      echo "connect -port ${gate}_flop_$index EN u_slice_clock.${gate}_enable"
      echo "connect -port ${gate}_flop_$index CLK clk"
    done
  done
  echo "cd .."
  echo "opt_clean"
  echo "select -assert-none t:\$dff t:\$dffe %u w:clk %co1:+[CLK] %d"
  echo "select -assert-count $gated t:\$dffe"
  for cut in $cuts; do
    echo "select -assert-min 1 w:$cut"
  done
  echo "cutpoint $(for cut in $cuts; do printf 'w:%s ' "$cut"; done)"
  echo "opt_clean"
  echo
  echo "[files]"
  for file in $sources "$work/gate_map.v"; do
    echo "$(realpath "$file")"
  done
} > "$work/context_flag.sby"

# Run the proof
echo "prove_context_flag: proving on $name, up to $limit seconds"
start=$(date +%s)
status=0
(cd "$work" && timeout "$limit" "$sby_bin" -f context_flag.sby > sby.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
result=$(grep -oE "DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)" "$work/sby.log" | tail -1 | grep -oE "[A-Z]+$" || true)
if [ "$status" -eq 124 ]; then
  echo "prove_context_flag: FAIL on $name, no result within $limit seconds"
  exit 1
fi
if [ "$result" = "FAIL" ]; then
  grep -oE "failed assertion .*" "$work/sby.log" | sort -u | head -3 || true
  if grep -E "failed assertion" "$work/sby.log" | grep -q "context_flag\.sv"; then
    echo "prove_context_flag: FAIL on $name, the changed context's outputs differ where the master reads them" \
      "(trace in $work/context_flag/engine_0)"
  else
    echo "prove_context_flag: FAIL on $name, an assertion of the design failed (trace in $work/context_flag/engine_0)"
  fi
  exit 1
fi
if [ "$result" != "PASS" ] || [ "$status" -ne 0 ]; then
  tail -5 "$work/sby.log"
  echo "prove_context_flag: FAIL on $name, the proof ended with ${result:-no result}"
  exit 1
fi
echo "prove_context_flag: PASS on $name, the master reads the same from both contexts in every cycle, proven in $seconds s"
