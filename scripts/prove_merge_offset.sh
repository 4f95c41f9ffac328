#!/bin/bash
# Merger offset proof: the merger without a pair select on the offset and on push_b equals one with them
set -euo pipefail
merger=rtl/top/mbin_merge.sv
yosys_bin=${YOSYS:-yosys}
limit=${PROOF_SECONDS:-300}

if [ $# -ge 1 ]; then
  changed=$1
  name=$(basename "$changed" .sv)
else
  changed=
  name=offset_pair_select
fi
work=build/merge_offset_proof/$name
rm -rf "$work"
mkdir -p "$work"

# Write the changed merger
# The default copy selects on pair where the merger does not: the offset loads entry_a and push_b is low when tile
# a stands alone.
if [ -z "$changed" ]; then
  sed -e "s/^      offset <= entry_b;\$/      offset <= pair ? entry_b : entry_a;/" \
    -e "s/^  assign push_b = walk_go \&\& (len_b != 4'd0);\$/  assign push_b = walk_go \&\& pair \&\& (len_b != 4'd0);/" \
    "$merger" > "$work/merge_changed.sv"
  if [ "$(diff "$merger" "$work/merge_changed.sv" | grep -c '^>')" -ne 2 ]; then
    echo "prove_merge_offset: FAIL on $name, the copy with the pair selects does not differ in exactly two lines"
    exit 1
  fi
else
  if [ ! -f "$changed" ]; then
    echo "prove_merge_offset: FAIL on $name, $changed does not exist"
    exit 1
  fi
  cp "$changed" "$work/merge_changed.sv"
fi
if cmp -s "$merger" "$work/merge_changed.sv"; then
  echo "prove_merge_offset: FAIL on $name, the changed merger is the same as $merger"
  exit 1
fi
echo "prove_merge_offset: $name differs from $merger in"
diff "$merger" "$work/merge_changed.sv" || true
sed -i "s/^module mbin_merge (/module mbin_merge_changed (/" "$work/merge_changed.sv"
if ! grep -q "^module mbin_merge_changed (" "$work/merge_changed.sv"; then
  echo "prove_merge_offset: FAIL on $name, the changed copy has no module mbin_merge"
  exit 1
fi

# Read both mergers
# The front end inlines the receive FIFOs into each merger, so both carry their own FIFO state. The merger's and
# the FIFOs' assertions are dropped, since other proofs cover them.
read="read_slang --threads 1 rtl/top/mbin_rx_fifo.sv $merger $work/merge_changed.sv --top mbin_merge,mbin_merge_changed
chformal -remove
opt_clean
memory_map
opt_clean
async2sync
dffunmap
select -assert-none t:* t:\$* %d
select -assert-none t:\$*dff* t:\$dff %d t:\$mem* %u t:\$*latch* %u"

# Pair the two mergers
# Every flop of one merger is paired with the flop of the same name in the other. The combinational check shows
# that the outputs and every flop's next value agree whenever the paired flops hold the same values, and the step
# check that the paired flops agree after an edge. Together they hold for every cycle from any common state, so
# from reset on too. The combinational check takes no step back across an edge, so that it covers every state and
# not only the states that an edge can reach. The outputs of mbin_merge are 283 bits.
output_bits=283
cat > "$work/proof.ys" << PROOF
$read
equiv_make mbin_merge mbin_merge_changed equiv
hierarchy -top equiv
opt_clean
select -assert-count $output_bits o:* %ci1 t:\$equiv %i
select -assert-none t:\$dff %co1:+[Q] w:* %i %co1 c:* %i t:\$equiv %d
select -set state t:\$dff %co1:+[Q] w:* %i %co1 t:\$equiv %i
tee -o $work/state.txt select -count @state
equiv_simple -seq 0
equiv_simple -seq 1 @state
equiv_status -assert
PROOF

# Run the proof
echo "prove_merge_offset: proving $name against $merger, up to $limit seconds"
start=$(date +%s)
status=0
timeout "$limit" "$yosys_bin" -q -l "$work/proof.log" -s "$work/proof.ys" > /dev/null 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
if [ "$status" -eq 124 ]; then
  echo "prove_merge_offset: FAIL on $name, no result within $limit seconds"
  exit 1
fi
if [ "$status" -eq 0 ] && grep -q "Equivalence successfully proven!" "$work/proof.log"; then
  pairs=$(grep -o "^[0-9]* objects" "$work/state.txt" | grep -o "^[0-9]*" || true)
  echo "prove_merge_offset: PASS on $name, the outputs agree with the real merger's in every cycle from any common" \
    "state of the $pairs flop bits, proven in $seconds s"
  exit 0
fi
if ! grep -q "ERROR: Found [0-9]* unproven" "$work/proof.log"; then
  grep -E "ERROR|error:" "$work/proof.log" | head -3 || tail -5 "$work/proof.log"
  echo "prove_merge_offset: FAIL on $name, the proof did not run to its end"
  exit 1
fi
unproven=$(grep "Unproven \\\$equiv" "$work/proof.log" | awk '{print $4}' | sed -e "s/^\\\\//" -e "s/_gold$//" | sort -u | tr "\n" " ")
echo "prove_merge_offset: unproven signals of $name: ${unproven% }"

# Search a counterexample from reset
# Both mergers start with every flop at zero and see reset in the first cycle. A model here is a trace in which an
# output differs, while no model leaves the result unknown.
depth=12
echo "prove_merge_offset: searching a counterexample within $depth cycles of reset"
sets="-set-at 1 in_rst_n 0"
for step in $(seq 2 "$depth"); do
  sets="$sets -set-at $step in_rst_n 1"
done
cat > "$work/search.ys" << SEARCH
$read
miter -equiv -flatten -make_outputs mbin_merge mbin_merge_changed miter
hierarchy -top miter
sat -seq $depth -prove trigger 0 -set-init-zero $sets -show-ports -dump_vcd $work/counterexample.vcd -verify
SEARCH
status=0
timeout "$limit" "$yosys_bin" -q -l "$work/search.log" -s "$work/search.ys" > /dev/null 2>&1 || status=$?
if [ "$status" -eq 124 ]; then
  echo "prove_merge_offset: FAIL on $name, unproven, and the search found no counterexample within $limit seconds"
  exit 1
fi
if grep -q "model found: FAIL" "$work/search.log"; then
  cycle=$(grep -E "^ +[0-9]+ +\\\\trigger +1 " "$work/search.log" | head -1 | awk '{print $1}')
  ports=$(awk -v step="$cycle" '$1 == step && $2 ~ /^\\(gold|gate)_/ {
      side = substr($2, 2, 4); port = substr($2, 7); value[side, port] = $NF; seen[port] = 1 }
    END { for (port in seen) if (value["gold", port] != value["gate", port]) printf "%s ", port }' "$work/search.log")
  echo "prove_merge_offset: FAIL on $name, a counterexample from reset shows the outputs differ in cycle $cycle" \
    "(${ports% }, trace in $work/counterexample.vcd)"
  exit 1
fi
if grep -q "no model found: SUCCESS" "$work/search.log"; then
  echo "prove_merge_offset: FAIL on $name, unproven, with no counterexample within $depth cycles of reset"
  exit 1
fi
grep -E "ERROR|error:" "$work/search.log" | head -3 || tail -5 "$work/search.log"
echo "prove_merge_offset: FAIL on $name, the counterexample search did not run to its end"
exit 1
