#!/bin/bash
# Compare the top's ports with its new clock gates held open
# Usage: tests/directed/transparent.sh [NAME 'SED EXPRESSION' RTL_FILE]
# Runs the directed test on the RTL, or on a copy with one file changed, and again with the west and east gates'
# enables tied high, and passes only when both runs write the same port trace in every cycle.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "transparent: FAIL, $1"
  exit 1
}

name=committed
change=()
if [ $# -ge 3 ]; then
  name=$1
  change=("$1" "$2" "$3")
fi
out=build/directed/transparent_$name
rm -rf "$out"
mkdir -p "$out"

# Run the gated design
echo "transparent: running the directed test on $name"
if [ ${#change[@]} -eq 0 ]; then
  DIRECTED_NAME=transparent_run tests/directed/run.sh +port_trace="$out/gated.txt" > "$out/gated.log" 2>&1
else
  tests/directed/run.sh "${change[@]}" +port_trace="$out/gated.txt" > "$out/gated.log" 2>&1
fi
gated_status=$?
[ -s "$out/gated.txt" ] || fail "the run on $name wrote no port trace, see $out/gated.log"
echo "transparent: $name ended with $(grep -E '^DIRECTED (PASS|FAIL)$' "$out/gated.log" | tail -1)"

# Run with both new gates held open
# That run must fail on the idle windows alone, where the two gates pass every edge.
echo "transparent: running the directed test with the west and east gates held open"
tests/directed/run.sh "gates_open_$name" "s/assign west_enable = .*/assign west_enable = 1'b1;/; s/assign east_enable = .*/assign east_enable = 1'b1;/" \
  rtl/top/mbin_slice_clock.sv +port_trace="$out/open.txt" > "$out/open.log" 2>&1
[ -s "$out/open.txt" ] || fail "the run with the gates held open wrote no port trace, see $out/open.log"
grep -q '^DIRECTED CHECK FAIL: west gate passed 500 edges in the idle window after the traffic' "$out/open.log" \
  || fail "the run with the gates held open did not show the west gate open in the idle window"
grep -q '^DIRECTED CHECK FAIL: east gate passed 500 edges in the idle window after the traffic' "$out/open.log" \
  || fail "the run with the gates held open did not show the east gate open in the idle window"
others=$(grep -E '^DIRECTED CHECK FAIL' "$out/open.log" | grep -cv 'gate passed 500 edges in the idle window')
[ "$others" -eq 0 ] || fail "the run with the gates held open failed $others other checks, see $out/open.log"
grep -q '^directed: 0 scoreboard errors' "$out/open.log" || fail "the run with the gates held open had scoreboard errors"

# Compare the traces cycle by cycle
lines=$(wc -l < "$out/open.txt")
if ! cmp -s "$out/gated.txt" "$out/open.txt"; then
  first=$(diff "$out/gated.txt" "$out/open.txt" | grep -m1 -oE '^[0-9]+' || true)
  fail "the port traces of $name and of the open gates differ, first at trace line ${first:-unknown} of $lines"
fi
[ "$gated_status" -eq 0 ] || fail "the directed test failed on $name, see $out/gated.log"
echo "transparent: PASS, $name writes the same $lines cycles of port trace as with the west and east gates open"
