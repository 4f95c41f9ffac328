#!/bin/bash
# Prove that the core reset tree releases every region on the same edge (tests/formal/reset_tree_release.sv)
# Usage: scripts/prove_reset_tree.sh [RTL file of mbin_reset_tree]
# Passes only on a proven induction step with at least one assertion imported; anything else fails.
set -euo pipefail
rtl=${1:-rtl/top/mbin_reset_tree.sv}
yosys_bin=${YOSYS:-yosys}
log=$(mktemp)
trap 'rm -f "$log"' EXIT
echo "prove_reset_tree: proving same-edge release on $rtl"
if ! timeout 300 "$yosys_bin" -p "read_slang rtl/lib/mbin_reset_sync.sv $rtl tests/formal/reset_tree_release.sv --top mbin_reset_tree; \
    prep -top mbin_reset_tree; flatten; async2sync; dffunmap; \
    sat -tempinduct -prove-asserts -set-init-zero -verify" >"$log" 2>&1; then
  grep -E "ERROR|failed|FAIL" "$log" | head -5 || tail -5 "$log"
  echo "prove_reset_tree: FAIL on $rtl"
  exit 1
fi
if ! grep -q "Import proof for assert" "$log"; then
  echo "prove_reset_tree: FAIL on $rtl, no assertion was imported"
  exit 1
fi
if ! grep -q "Induction step proven: SUCCESS!" "$log"; then
  echo "prove_reset_tree: FAIL on $rtl, the induction step was not proven"
  exit 1
fi
echo "prove_reset_tree: PASS on $rtl, every region leaves reset on the same edge"
