#!/bin/bash
# Prove that every batch open that reaches the east strip finds its table entry valid and its context slot free
# (tests/formal/intake_table.sv)
# The check runs for BMC_DEPTH cycles from reset, then proves the induction step with the reset held released. The two
# together cover every trace that starts with a reset.
# Usage: scripts/prove_intake_table.sh [RTL file of mbin_intake]
# Passes only on a bounded run without a model and a proven induction step, each with an assertion imported.
set -euo pipefail
rtl=${1:-rtl/top/mbin_intake.sv}
depth=${BMC_DEPTH:-48}
yosys_bin=${YOSYS:-yosys}
log=$(mktemp)
trap 'rm -f "$log"' EXIT
read="read_slang tests/formal/sram_64x28_stub.sv $rtl rtl/top/mbin_batch_table.sv rtl/top/mbin_batch_context.sv tests/formal/intake_table.sv --top intake_table_link; \
  prep -top intake_table_link; flatten; async2sync; dffunmap"

# Run from reset
echo "prove_intake_table: $depth cycles from reset on $rtl"
sets="-set-at 1 rst_n 0"
for step in $(seq 2 "$depth"); do
  sets="$sets -set-at $step rst_n 1"
done
if ! timeout 600 "$yosys_bin" -p "$read; sat -seq $depth -prove-asserts -set-assumes -set-init-zero $sets -verify" >"$log" 2>&1; then
  grep -E "ERROR|model found" "$log" | head -3 || tail -5 "$log"
  echo "prove_intake_table: FAIL on $rtl, an open reached an invalid entry or a taken slot within $depth cycles of reset"
  exit 1
fi
if ! grep -q "Import proof for assert" "$log" || ! grep -q "no model found: SUCCESS" "$log"; then
  echo "prove_intake_table: FAIL on $rtl, the run from reset imported no assertion or did not finish"
  exit 1
fi

# Prove the induction step
echo "prove_intake_table: induction step on $rtl"
if ! timeout 600 "$yosys_bin" -p "$read; sat -tempinduct -tempinduct-inductonly -prove-asserts -set-assumes -set rst_n 1 -maxsteps 24 -verify" >"$log" 2>&1; then
  grep -E "ERROR|failed" "$log" | tail -3 || tail -5 "$log"
  echo "prove_intake_table: FAIL on $rtl, the induction step was not proven"
  exit 1
fi
length=$(grep -o "Trying induction with length [0-9]*" "$log" | tail -1 | grep -o "[0-9]*$")
if ! grep -q "Induction step proven: SUCCESS!" "$log" || [ -z "$length" ] || [ "$length" -ge "$depth" ]; then
  echo "prove_intake_table: FAIL on $rtl, no induction step shorter than the run from reset was proven"
  exit 1
fi
echo "prove_intake_table: PASS on $rtl, induction length $length, run from reset $depth cycles"
