#!/bin/bash
# Scan shift simulation of a level or the whole block

set -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell
models=($cells/asap7sc7p5t_{SEQ_RVT_TT_220101,SIMPLE_RVT_TT_201020,AO_RVT_TT_201020,OA_RVT_TT_201020,INVBUF_RVT_TT_201020}.v $cells/empty.v)
cd "$root"

fail() {
  echo "scan shift: $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# Read options
slice_netlist=
ports_netlist=$root/build/mbin_slice/place.v
out=
while [[ $1 == --* ]]; do
  case $1 in
    --slice) slice_netlist=$2; shift 2 ;;
    --slice-ports) ports_netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done
level=$1
chains=$2
netlist=${3:-$root/build/$level/place.v}
run=${4:-$level}
out=${out:-$root/build/scan/$run}

[[ -n $level && $chains =~ ^([0-9]+):([0-9]+)$ ]] || fail "usage: $0 [--slice NETLIST] [--slice-ports NETLIST] [--out DIR] LEVEL FIRST:LAST [NETLIST [RUN_NAME]]"
first=${BASH_REMATCH[1]}
last=${BASH_REMATCH[2]}
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$netlist" ${slice_netlist:+"$slice_netlist"} "${models[@]}" rtl/macros/*.sv; do
  [[ -f $file ]] || fail "missing $file"
done
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.vvp "$out"/*.hex "$out"/chains.*

# Map every threshold flavour onto the RVT models and each flop onto its delayed wrapper.
# Fill, tap and decap instances have no pins and are dropped, since the top holds
# about 770,000 of them and Icarus would elaborate each one.
convert() {
  echo "scan shift: converting $1"
  sed -E -e '/^ *(FILLER|FILLERxp5|TAPCELL|DECAPx[0-9]+)_ASAP7_75t_(R|L|SL) [^ ]+ \(\);$/d' \
    -e 's/^( *[A-Za-z0-9]+)_ASAP7_75t_(R|L|SL) /\1_ASAP7_75t_R /' \
    -e 's/^( *(SDFHx[1-4]|DFFHQNx[1-3]|DFFASRHQNx1))_ASAP7_75t_R /\1_delayed /' \
    "$1" > "$2" || fail "cannot convert $1"
}

# Rename each net that carries a port's name but is not on that port.
# OpenROAD writes a port whose net has another name as "assign port = net", yet still writes any other net of the
# port's name under that name, so Verilog reads it as the port. Before the final stage renames it, the slice's
# tie-low net is such a net (scan_out[0]) and would drive the port against the chain.
rename_port_nets() {
  awk -v netlist="$1" -v report="$3" '
    function renamed(net,    name) {
      name = net "_internal"
      gsub(/[][]/, "_", name)
      return name
    }
    FNR == 1 { pass++ }
    /^module / { module = $2 }
    pass == 1 && /^ *(input|output|inout) / { name = $NF; sub(/;$/, "", name); port[module, name] = 1 }
    pass == 1 && /^ *assign [^ ]+ = [^ ]+ ?;$/ {
      base = $2
      sub(/\[[0-9]+\]$/, "", base)
      net = $4
      sub(/;$/, "", net)
      if ($2 != net && ((module, base) in port)) source[module, $2] = net
    }
    pass == 2 && !/^ *assign / {
      for (key in source) {
        split(key, part, SUBSEP)
        if (part[1] == module && index($0, "(" part[2] ")")) stale[key] = 1
        if (index($0, renamed(part[2]))) taken[key] = 1
      }
    }
    pass == 3 && FNR == 1 {
      for (key in stale) {
        split(key, part, SUBSEP)
        if (key in taken) {
          print "scan shift: " renamed(part[2]) " is already a net of " netlist > report
          exit 2
        }
        printf "scan shift: net %s in %s is not on its port, which is assigned from %s; renamed %s\n", part[2], part[1], source[key], renamed(part[2]) > report
      }
    }
    pass == 3 {
      line = $0
      if (!/^ *assign /) {
        for (key in stale) {
          split(key, part, SUBSEP)
          if (part[1] != module) continue
          target = "(" part[2] ")"
          while ((at = index(line, target))) line = substr(line, 1, at) renamed(part[2]) substr(line, at + length(target) - 1)
        }
      }
      print line
      if (/^ *(input|output|inout) /) {
        name = $NF
        sub(/;$/, "", name)
        for (key in stale) {
          split(key, part, SUBSEP)
          base = part[2]
          sub(/\[[0-9]+\]$/, "", base)
          if (part[1] == module && base == name) print " wire " renamed(part[2]) ";"
        }
      }
    }' "$1" "$1" "$1" > "$2"
}

echo "scan shift: checking for nets named after a port they are not on"
: > "$out/renamed.log"
rename_port_nets "$netlist" "$out/named.v" "$out/renamed.log"
rename_status=$?
cat "$out/renamed.log"
((rename_status == 0)) || fail "cannot rename the nets on port names in $netlist"
echo "scan shift: $(grep -c 'renamed' "$out/renamed.log") nets renamed"
netlist=$out/named.v

convert "$netlist" "$out/netlist.v"
module=$(sed -n -E 's/^module ([A-Za-z0-9_]+) .*/\1/p' "$out/netlist.v" | tail -1)
width=$(sed -n -E 's/^ *input \[([0-9]+):0\] scan_in;/\1/p' "$out/netlist.v")
own_flops=$(grep -cE '^ *SDFHx[1-4]_delayed ' "$out/netlist.v")
[[ $module == "$level" ]] || fail "netlist module is '$module', expected $level"
[[ -n $width ]] || fail "no scan_in bus in $netlist"
width=$((width + 1))
((last < width && first <= last)) || fail "chains $chains outside scan_in[$((width - 1)):0]"
echo "scan shift: $module, $own_flops scan flops of its own, chains $first to $last of $width"

# Put the hardened slice netlist in place of each slice, or keep the slices as empty boxes
sources=("$out/netlist.v")
trace_sources=("$netlist")
if [[ -n $slice_netlist ]]; then
  convert "$slice_netlist" "$out/slice.v"
  sources+=("$out/slice.v")
  trace_sources+=("$slice_netlist")
elif grep -qE '^ *mbin_slice ' "$out/netlist.v"; then
  [[ -f $ports_netlist ]] || fail "missing $ports_netlist for the slice ports"
  { sed -n '1,/^$/p' "$ports_netlist"; echo "endmodule"; } > "$out/mbin_slice_box.v"
  sources+=("$out/mbin_slice_box.v")
  trace_sources+=("$out/mbin_slice_box.v")
fi

# Trace each chain through the netlists for its expected length and inversion
echo "scan shift: tracing chains $first to $last"
python3 tests/scan/scan_chains.py --top "$module" --first $first --last $last --out "$out" \
  --models "${models[@]}" rtl/macros/*.sv -- "${trace_sources[@]}" 2>&1 | tee "$out/trace.log"
trace_status=$?
[[ -f $out/chains.env && -f $out/expected_length.hex ]] || fail "chain trace ended without a result, see $out/trace.log"
source "$out/chains.env"
cycles=$((2 * longest + 128))

defines=(-DDUT="$module" -DSCAN_WIDTH=$width -DFIRST_CHAIN=$first -DLAST_CHAIN=$last -DSCAN_FLOPS=$netlist_flops
  -DSHIFT_CYCLES=$cycles -DLENGTH_FILE=\"$out/expected_length.hex\" -DPARITY_FILE=\"$out/expected_parity.hex\")
grep -qE '^ *input reg_clk;' "$out/netlist.v" && defines+=(-DREG_CLOCK)

echo "scan shift: compiling with iverilog"
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb "${defines[@]}" \
  tests/scan/scan_shift_tb.v "${sources[@]}" rtl/macros/*.sv "${models[@]}" \
  > "$out/iverilog.log" 2>&1 || { tail -20 "$out/iverilog.log"; fail "iverilog failed, see $out/iverilog.log"; }

echo "scan shift: compiled after $SECONDS s, simulating $netlist_flops scan flops"
timeout 1800 vvp -n "$out/scan_shift.vvp" 2>&1 | tee "$out/vvp.log" | grep -v "finish called"
grep -qE "^SCAN SHIFT (PASS|FAIL)" "$out/vvp.log" || fail "simulation ended without a result, see $out/vvp.log"
echo "scan shift: simulated after $SECONDS s"

# Sum the simulated chains by the instance that holds their flops
awk 'NR == FNR { group[$1] = $2; next }
  /^chain [0-9]+: / {
    chain = $2 + 0
    name = group[chain]
    if (!(name in count)) { order[++groups] = name; low[name] = chain }
    high[name] = chain
    count[name]++
    if ($0 ~ /PASS$/) passed[name]++
    if (match($0, /length [0-9]+/)) flops[name] += substr($0, RSTART + 7, RLENGTH - 7)
  }
  END {
    for (i = 1; i <= groups; i++) {
      name = order[i]
      printf "scan shift: %s, chains %d to %d, %d flops counted, %d of %d chains pass\n", name, low[name], high[name], flops[name], passed[name] + 0, count[name]
    }
  }' "$out/chains.txt" "$out/vvp.log" | tee "$out/groups.log"
echo "scan shift: wall time $SECONDS s"

grep -q "^SCAN SHIFT PASS$" "$out/vvp.log" || exit 1
((trace_status == 0)) || fail "chain trace failed, see $out/trace.log"
exit 0
