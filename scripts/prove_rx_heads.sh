#!/bin/bash
# Prove that the receive FIFOs' head registers hold the entries at the read pointer
# The RTL's own assertions are proven for both widths that the merger uses, 12 cycles from reset and then as an
# induction step with the reset held released.
# Usage: scripts/prove_rx_heads.sh [RTL file of mbin_rx_fifo]
# Passes only on a bounded run without a model and a proven induction step, each with an assertion imported.
set -euo pipefail
rtl=${1:-rtl/top/mbin_rx_fifo.sv}
depth=12
yosys_bin=${YOSYS:-yosys}
log=$(mktemp)
trap 'rm -f "$log"' EXIT

for config in "68 4" "4 4"; do
  set -- $config
  read="read_slang $rtl --top mbin_rx_fifo -G WIDTH=$1 -G HELD=$2; prep -top mbin_rx_fifo; memory_map; opt_clean; flatten; async2sync; dffunmap"

  # Run from reset
  echo "prove_rx_heads: width $1, $2 bits held, $depth cycles from reset on $rtl"
  sets="-set-at 1 rst_n 0"
  for step in $(seq 2 "$depth"); do
    sets="$sets -set-at $step rst_n 1"
  done
  if ! timeout 600 "$yosys_bin" -p "$read; sat -seq $depth -prove-asserts -set-init-zero $sets -verify" >"$log" 2>&1; then
    grep -E "ERROR|model found" "$log" | head -3 || tail -5 "$log"
    echo "prove_rx_heads: FAIL on $rtl, a head register differed from its entry within $depth cycles of reset"
    exit 1
  fi
  if ! grep -q "Import proof for assert" "$log" || ! grep -q "no model found: SUCCESS" "$log"; then
    echo "prove_rx_heads: FAIL on $rtl, the run from reset imported no assertion or did not finish"
    exit 1
  fi

  # Prove the induction step
  echo "prove_rx_heads: induction step, width $1"
  if ! timeout 600 "$yosys_bin" -p "$read; sat -tempinduct -tempinduct-inductonly -prove-asserts -set rst_n 1 -maxsteps 8 -verify" >"$log" 2>&1; then
    grep -E "ERROR|failed" "$log" | tail -3 || tail -5 "$log"
    echo "prove_rx_heads: FAIL on $rtl, the induction step was not proven"
    exit 1
  fi
  length=$(grep -o "Trying induction with length [0-9]*" "$log" | tail -1 | grep -o "[0-9]*$")
  if ! grep -q "Induction step proven: SUCCESS!" "$log" || [ -z "$length" ] || [ "$length" -ge "$depth" ]; then
    echo "prove_rx_heads: FAIL on $rtl, no induction step shorter than the run from reset was proven"
    exit 1
  fi
  echo "prove_rx_heads: width $1 proven, induction length $length"
done
echo "prove_rx_heads: PASS on $rtl"
