#!/bin/bash
# Block netlists with one scan chain cut in one slice copy

set -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
slice_netlist=$1
top_netlist=$2
out=$3
copy=u_slice2
chain=5
position=128
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell

[[ -f $slice_netlist && -f $top_netlist && -n $out ]] || { echo "usage: $0 SLICE_NETLIST TOP_NETLIST OUT_DIR"; exit 1; }
mkdir -p "$out"

# Find the flop at the cut in the slice's own chain list
echo "scan cut: tracing the slice chains of $slice_netlist"
python3 "$root/tests/scan/scan_chains.py" --top mbin_slice --first 0 --last 15 --out "$out" \
  --models $cells/asap7sc7p5t_*.v $cells/empty.v "$root"/rtl/macros/*.sv -- "$slice_netlist" > "$out/trace.log" \
  || { echo "scan cut: the slice chains do not trace, see $out/trace.log"; exit 1; }
flop=$(awk -v chain=$chain -v position=$position '$1 == chain && $2 == position { print $3 }' "$out/chains.flops")
[[ -n $flop ]] || { echo "scan cut: slice chain $chain has no flop $position"; exit 1; }
echo "scan cut: slice chain $chain, flop $position is $flop"

# Tie that flop's scan input low in a renamed copy of the slice, next to the intact slice
cp "$slice_netlist" "$out/slice.v"
FLOP=$flop awk '
  BEGIN { flop = ENVIRON["FLOP"] }
  /^module mbin_slice / { sub(/^module mbin_slice /, "module mbin_slice_cut ") }
  $2 == flop { inside = 1 }
  inside && /\.SI\(/ { cut += sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") }
  inside && /;$/ { inside = 0 }
  { print }
  END { exit cut != 1 }' "$slice_netlist" >> "$out/slice.v" \
  || { echo "scan cut: cannot cut the scan input of $flop"; exit 1; }

# Instantiate the cut copy as one slice of the top
sed -E "s/^( *)mbin_slice $copy \\(/\\1mbin_slice_cut $copy (/" "$top_netlist" > "$out/top.v"
[[ $(grep -cE "^ *mbin_slice_cut $copy \\(" "$out/top.v") == 1 ]] || { echo "scan cut: no $copy in $top_netlist"; exit 1; }
echo "scan cut: $copy is mbin_slice_cut, its chain $chain cut before flop $position"
