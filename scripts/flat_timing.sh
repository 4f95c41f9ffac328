#!/usr/bin/env bash
# Flat timing across the hierarchy

set -euo pipefail

usage() {
  cat >&2 <<'EOF'
usage: flat_timing.sh (--slice-netlist FILE | --slice-views DIR) --top-netlist FILE
                      (--slice-spef FILE --top-spef FILE | --top-spef FILE | --no-spef)
                      [--out DIR] [--modes func,shift] [--corners SS,FF] [--sdc FILE]
                      [--platform DIR] [--threads N]
EOF
  exit 1
}

# Read the arguments
slice_netlist=
slice_views=
top_netlist=
slice_spef=
top_spef=
no_spef=0
out=build/flat_timing
modes=func,shift
corners=SS,FF
sdc=constraints/mbin_top.sdc
platform=build/platform
threads=4
while [ $# -gt 0 ]; do
  case "$1" in
    --slice-netlist) slice_netlist=${2:-}; shift 2 ;;
    --slice-views) slice_views=${2:-}; shift 2 ;;
    --top-netlist) top_netlist=${2:-}; shift 2 ;;
    --slice-spef) slice_spef=${2:-}; shift 2 ;;
    --top-spef) top_spef=${2:-}; shift 2 ;;
    --no-spef) no_spef=1; shift ;;
    --out) out=${2:-}; shift 2 ;;
    --modes) modes=${2:-}; shift 2 ;;
    --corners) corners=${2:-}; shift 2 ;;
    --sdc) sdc=${2:-}; shift 2 ;;
    --platform) platform=${2:-}; shift 2 ;;
    --threads) threads=${2:-}; shift 2 ;;
    *) usage ;;
  esac
done
# With --slice-views the slices are timed by their late and early views and only the top's SPEF is read
[ -n "$top_netlist" ] || usage
if [ -n "$slice_netlist" ] && [ -n "$slice_views" ] || [ -z "$slice_netlist$slice_views" ]; then
  echo "flat_timing: FAIL, give either --slice-netlist or --slice-views" >&2
  exit 1
fi
if [ $no_spef -eq 1 ]; then
  [ -z "$slice_spef$top_spef" ] || { echo "flat_timing: --no-spef with SPEF files given" >&2; exit 1; }
elif [ -n "$slice_views" ]; then
  [ -z "$slice_spef" ] && [ -n "$top_spef" ] || { echo "flat_timing: FAIL, the top's SPEF alone with --slice-views" >&2; exit 1; }
else
  [ -n "$slice_spef" ] && [ -n "$top_spef" ] || { echo "flat_timing: FAIL, both SPEF files or --no-spef needed" >&2; exit 1; }
fi
mkdir -p "$out"

# Run one sta session a mode and corner
# SS gives setup and hold, FF gives hold, and either fails on any negative slack.
status=0
summary=()
for mode in ${modes//,/ }; do
  for corner in ${corners//,/ }; do
    log=$out/${mode}_$corner.log
    echo "== flat timing, $mode at $corner, log $log"
    if env CORNER="$corner" SIGNOFF_MODE="$mode" SDC_FILE="$sdc" REPORT_DIR="$out" \
        SLICE_NETLIST="$slice_netlist" TOP_NETLIST="$top_netlist" ${slice_views:+SLICE_VIEWS_DIR="$slice_views"} \
        SLICE_SPEF="$slice_spef" TOP_SPEF="$top_spef" NO_SPEF="$no_spef" MACRO_DIR="$platform" \
        sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$log" 2>&1; then
      :
    else
      status=1
    fi
    grep -E '^flat_timing: .*(unconstrained endpoints$|problem|FAIL|SRAM macro)' "$log" | cut -c1-300 || true
    verdict=$(grep -E '^flat_timing: [a-z]+ [A-Z]+: (PASS|FAIL)' "$log" | tail -1 || true)
    if [ -z "$verdict" ]; then
      verdict="flat_timing: $mode $corner: FAIL, no verdict, see $log"
      tail -5 "$log"
      status=1
    fi
    summary+=("$verdict")
  done
done

# Summarize
echo "== flat timing summary"
printf '%s\n' "${summary[@]}"
if [ $status -ne 0 ]; then
  echo "flat_timing: FAIL"
  exit 1
fi
echo "flat_timing: PASS"
