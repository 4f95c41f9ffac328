#!/usr/bin/env bash
# Idle ratio of the flat block

set -uo pipefail

usage() {
  cat >&2 <<'EOF'
usage: idle_ratio.sh --slice-netlist FILE --top-netlist FILE --slice-spef FILE --top-spef FILE
                     [--macro-libs DIR] [--out DIR] [--jobs N] [--activity DIR]
EOF
  exit 1
}

fail() {
  echo "idle_ratio: FAIL, $*"
  exit 1
}

# Read the arguments
slice_netlist=
top_netlist=
slice_spef=
top_spef=
macro_libs=build/platform/lib
out=build/idle_ratio
jobs=3
activity=
while [ $# -gt 0 ]; do
  case "$1" in
    --slice-netlist) slice_netlist=${2:-}; shift 2 ;;
    --top-netlist) top_netlist=${2:-}; shift 2 ;;
    --slice-spef) slice_spef=${2:-}; shift 2 ;;
    --top-spef) top_spef=${2:-}; shift 2 ;;
    --macro-libs) macro_libs=${2:-}; shift 2 ;;
    --out) out=${2:-}; shift 2 ;;
    --jobs) jobs=${2:-}; shift 2 ;;
    --activity) activity=${2:-}; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$slice_netlist" ] && [ -n "$top_netlist" ] && [ -n "$slice_spef" ] && [ -n "$top_spef" ] || usage
cd "$(dirname "$0")/.."

for tool in verilator python3 sta make; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for path in "$slice_netlist" "$top_netlist" "$slice_spef" "$top_spef" design.json; do
  [ -s "$path" ] || fail "$path missing or empty"
done
mkdir -p "$out"
rm -f "$out"/*.saif "$out"/*.log "$out"/report.txt
start=$(date +%s)

# Take the windows' activity from DIR instead of simulating, as the must-fail case does
if [ -n "$activity" ]; then
  for window in workload idle; do
    [ -f "$activity/$window.saif" ] || fail "$activity/$window.saif missing"
    cp "$activity/$window.saif" "$out/"
  done
  python3 scripts/idle_ratio.py saif "$out/workload.saif" "$out/idle.saif" || fail "SAIF files"
else
  # Bench sources and the workload run's arguments
  mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
  run_args=(+test=workload +period_ns=1 +verilator+seed+1)
  verilator_args=(--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN
    --x-initial unique --top-module mbin_tb --prefix Vbench -o bench)

  # Copy the netlists without physical cells and model their cells
  echo "idle_ratio: preparing the netlists"
  python3 scripts/idle_ratio.py netlist "$slice_netlist" "$out/slice.v" || fail "netlist copy of $slice_netlist"
  python3 scripts/idle_ratio.py netlist "$top_netlist" "$out/top.v" || fail "netlist copy of $top_netlist"
  grep -ohE '^ *[A-Za-z0-9]+_ASAP7_75t_(R|L|SL) ' "$out/slice.v" "$out/top.v" "${rtl_files[@]}" | sort -u > "$out/cells.txt"
  kit=$FLOW_HOME/platforms/asap7/lib/NLDM
  python3 scripts/idle_ratio.py models --cells "$out/cells.txt" --out "$out/cells.v" \
    $kit/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{R,L,SL}VT_TT_nldm_2*.lib.gz $kit/asap7sc7p5t_SEQ_{R,L,SL}VT_TT_nldm_220123.lib \
    || fail "cell models"

  # Build the RTL bench beside the gate-level one
  # The RTL run gives the window markers, which the gate-level run needs before it reaches them.
  echo "idle_ratio: building the RTL bench"
  verilator --binary "${verilator_args[@]}" --Mdir "$out/rtl" -j 1 "$out/cells.v" "${rtl_files[@]}" \
    rtl/macros/*.sv "${bench_files[@]}" > "$out/rtl_build.log" 2>&1 &
  rtl_build=$!

  # Build the gate-level bench of the whole block
  # Slow code is left unoptimized, because most of it declares the dumped signals.
  echo "idle_ratio: building the gate-level bench, $jobs jobs"
  verilator --cc --exe --build "${verilator_args[@]}" --trace-saif --trace-underscore --x-assign 0 \
    --output-split 20000 --output-split-cfuncs 2000 --Mdir "$out/gates" -j "$jobs" \
    -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    scripts/idle_ratio.cpp "$out/cells.v" "$out/slice.v" "$out/top.v" rtl/macros/*.sv "${bench_files[@]}" \
    > "$out/gates_build.log" 2>&1 || { tail -20 "$out/gates_build.log"; fail "gate-level build, see $out/gates_build.log"; }

  # Run the RTL bench for the windows
  wait $rtl_build || { tail -20 "$out/rtl_build.log"; fail "RTL bench build, see $out/rtl_build.log"; }
  echo "idle_ratio: running the RTL workload for the window markers"
  "$out/rtl/bench" "${run_args[@]}" > "$out/rtl_run.log" 2>&1
  grep -q '^BENCH PASS' "$out/rtl_run.log" || fail "RTL workload run did not pass, see $out/rtl_run.log"
  windows=()
  for window in workload idle; do
    from=$(sed -n "s/^FIGURE ${window}_start_ns \([0-9]*\)$/\1/p" "$out/rtl_run.log")
    to=$(sed -n "s/^FIGURE ${window}_end_ns \([0-9]*\)$/\1/p" "$out/rtl_run.log")
    [ -n "$from" ] && [ -n "$to" ] || fail "no ${window}_start_ns and ${window}_end_ns in $out/rtl_run.log"
    echo "idle_ratio: $window window $from to $to ns"
    windows+=("$window:${from}000:${to}000")
  done

  # Run the workload once, dumping each window into its own file
  echo "idle_ratio: running the gate-level workload"
  "$out/gates/bench" "${run_args[@]}" "+windows=$(IFS=,; echo "${windows[*]}")" "+saif=$out/" \
    > "$out/gates_run.log" 2>&1
  grep -q '^BENCH PASS' "$out/gates_run.log" || fail "gate-level workload run did not pass, see $out/gates_run.log"
  grep '^idle_ratio:' "$out/gates_run.log"
  python3 scripts/idle_ratio.py saif "$out/workload.saif" "$out/idle.saif" || fail "SAIF files"
  diff <(grep -E '^FIGURE (workload|idle)_' "$out/rtl_run.log") <(grep -E '^FIGURE (workload|idle)_' "$out/gates_run.log") \
    > /dev/null || fail "window markers of the gate-level run differ from the RTL run's"
fi

# Measure the power of each window
echo "idle_ratio: measuring power with sta"
env SLICE_NETLIST="$slice_netlist" TOP_NETLIST="$top_netlist" SLICE_SPEF="$slice_spef" TOP_SPEF="$top_spef" \
  MACRO_LIB_DIR="$macro_libs" REPORT_DIR="$out" WINDOWS=workload,idle \
  sta -no_init -no_splash -threads "$jobs" -exit scripts/idle_ratio.tcl > "$out/sta.log" 2>&1
status=$?
grep '^idle_ratio:' "$out/sta.log" | tee "$out/report.txt"
grep -qE '^idle_ratio: (PASS|FAIL)' "$out/sta.log" || { tail -5 "$out/sta.log"; fail "no verdict, see $out/sta.log"; }
echo "idle_ratio: took $(( $(date +%s) - start )) s"
exit $status
