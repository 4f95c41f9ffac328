#!/bin/bash
# Scan shift simulation of a placed level

set -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
level=$1
chains=$2
netlist=${3:-$root/build/$level/place.v}
run=${4:-$level}
out=$root/build/scan/$run
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell
cd "$root"

fail() {
  echo "scan shift: $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

[[ -n $level && $chains =~ ^([0-9]+):([0-9]+)$ ]] || fail "usage: $0 LEVEL FIRST:LAST [NETLIST [RUN_NAME]]"
first=${BASH_REMATCH[1]}
last=${BASH_REMATCH[2]}
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$netlist" $cells/asap7sc7p5t_{SEQ_RVT_TT_220101,SIMPLE_RVT_TT_201020,AO_RVT_TT_201020,OA_RVT_TT_201020,INVBUF_RVT_TT_201020}.v $cells/empty.v; do
  [[ -f $file ]] || fail "missing $file"
done
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.vvp

# Map every threshold flavour onto the RVT models, and each flop onto its delayed wrapper
echo "scan shift: converting $netlist"
sed -E -e 's/^( *[A-Za-z0-9]+)_ASAP7_75t_(R|L|SL) /\1_ASAP7_75t_R /' \
  -e 's/^( *(SDFHx[1-4]|DFFHQNx[1-3]|DFFASRHQNx1))_ASAP7_75t_R /\1_delayed /' \
  "$netlist" > "$out/netlist.v" || fail "cannot convert $netlist"

module=$(sed -n -E 's/^module ([A-Za-z0-9_]+) .*/\1/p' "$out/netlist.v" | tail -1)
width=$(sed -n -E 's/^ *input \[([0-9]+):0\] scan_in;/\1/p' "$out/netlist.v")
flops=$(grep -cE '^ *SDFHx[1-4]_delayed ' "$out/netlist.v")
[[ $module == "$level" ]] || fail "netlist module is '$module', expected $level"
[[ -n $width ]] || fail "no scan_in bus in $netlist"
width=$((width + 1))
((last < width && first <= last)) || fail "chains $chains outside scan_in[$((width - 1)):0]"
echo "scan shift: $module, $flops scan flops, chains $first to $last of $width"

# Keep hardened slices as empty boxes, so that only this level's own chains are driven
sources=("$out/netlist.v")
if grep -qE '^ *mbin_slice ' "$out/netlist.v"; then
  slice_netlist=$root/build/mbin_slice/place.v
  [[ -f $slice_netlist ]] || fail "missing $slice_netlist for the slice ports"
  { sed -n '1,/^$/p' "$slice_netlist"; echo "endmodule"; } > "$out/mbin_slice_box.v"
  sources+=("$out/mbin_slice_box.v")
fi

defines=(-DDUT="$module" -DSCAN_WIDTH=$width -DFIRST_CHAIN=$first -DLAST_CHAIN=$last -DSCAN_FLOPS=$flops)
grep -qE '^ *input reg_clk;' "$out/netlist.v" && defines+=(-DREG_CLOCK)

echo "scan shift: compiling with iverilog"
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb "${defines[@]}" \
  tests/scan/scan_shift_tb.v "${sources[@]}" rtl/macros/*.sv \
  $cells/asap7sc7p5t_{SEQ_RVT_TT_220101,SIMPLE_RVT_TT_201020,AO_RVT_TT_201020,OA_RVT_TT_201020,INVBUF_RVT_TT_201020}.v \
  $cells/empty.v > "$out/iverilog.log" 2>&1 || { tail -20 "$out/iverilog.log"; fail "iverilog failed, see $out/iverilog.log"; }

echo "scan shift: simulating"
timeout 1800 vvp -n "$out/scan_shift.vvp" 2>&1 | tee "$out/vvp.log" | grep -v "finish called"
grep -q "^SCAN SHIFT PASS$" "$out/vvp.log" && exit 0
grep -q "^SCAN SHIFT FAIL" "$out/vvp.log" || fail "simulation ended without a result, see $out/vvp.log"
exit 1
