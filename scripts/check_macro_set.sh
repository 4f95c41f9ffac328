#!/usr/bin/env bash
# Macro set check

set -euo pipefail

withdrawn=fakeram_256x128
python=${PYTHON_EXE:-python3}
scripts=$(cd "$(dirname "$0")" && pwd)
status=0

usage() {
  echo "usage: check_macro_set.sh [--slice NETLIST] [--top NETLIST] [NETLIST|LEF|GDS ...]" >&2
  exit 1
}

# Sort the arguments
slice_netlist=
top_netlist=
files=()
while [ $# -gt 0 ]; do
  case "$1" in
    --slice) [ $# -ge 2 ] || usage; slice_netlist=$2; files+=("$2"); shift 2 ;;
    --top) [ $# -ge 2 ] || usage; top_netlist=$2; files+=("$2"); shift 2 ;;
    -*) usage ;;
    *) files+=("$1"); shift ;;
  esac
done
[ ${#files[@]} -gt 0 ] || { echo "check_macro_set: no file given" >&2; usage; }

# Fail on any file that names the withdrawn macro
for file in "${files[@]}"; do
  if [ ! -s "$file" ]; then
    echo "check_macro_set: FAIL, $file missing or empty"
    status=1
    continue
  fi
  case "$file" in
    *.gds|*.gds2|*.gdsii|*.gds.gz|*.oas)
      # List the layout's cells, since a stream file names its cells in binary records
      if ! cells=$("$python" - "$file" <<'EOF'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.each_cell():
    print(cell.name)
EOF
      ); then
        echo "check_macro_set: FAIL, $file could not be read as a layout"
        status=1
        continue
      fi
      echo "check_macro_set: $file holds $(wc -l <<< "$cells") cells"
      if grep -n -x -E "(.*[^A-Za-z0-9_])?${withdrawn}([^A-Za-z0-9_].*)?" <<< "$cells"; then
        echo "check_macro_set: FAIL, $file holds a cell named $withdrawn"
        status=1
      else
        echo "check_macro_set: $file clean"
      fi
      ;;
    *)
      if grep -n -m 5 -w "$withdrawn" "$file"; then
        echo "check_macro_set: FAIL, $file names $withdrawn"
        status=1
      else
        echo "check_macro_set: $file clean"
      fi
      ;;
  esac
done

# Count the macros of each level against the planned set
if [ -n "$slice_netlist$top_netlist" ]; then
  if ! python3 - "$scripts" "$slice_netlist" "$top_netlist" <<'EOF'
import collections
import re
import sys

sys.path.insert(0, sys.argv[1])
from check_slvt import NetlistError, cell_counts

planned = {
    "mbin_slice": {"fakeram_256x64": 8},
    "mbin_top": {"fakeram_256x64": 2, "fakeram7_64x28": 1, "mbin_slice": 4},
}
planned_total = 35
standard_cell = re.compile(r"_ASAP7_75t_(SL|L|R)$")

found = {}
failed = False
for level, path in zip(("mbin_slice", "mbin_top"), sys.argv[2:4]):
    if not path:
        continue
    print(f"check_macro_set: counting macros of {level} in {path}")
    try:
        top, leaves = cell_counts(path, level)
    except NetlistError as error:
        print(f"check_macro_set: FAIL, {error}")
        failed = True
        continue
    macros = collections.Counter({cell: count for cell, count in leaves.items() if not standard_cell.search(cell)})
    found[level] = macros
    for cell in sorted(set(macros) | set(planned[level])):
        expected = planned[level].get(cell, 0)
        verdict = "" if macros[cell] == expected else "  FAIL"
        print(f"  {cell:16} {macros[cell]:3d}, planned {expected}{verdict}")
        failed |= macros[cell] != expected

# Count the whole block when both levels are given
if len(found) == 2:
    total = sum(count for cell, count in found["mbin_top"].items() if cell != "mbin_slice")
    total += found["mbin_top"]["mbin_slice"] * sum(found["mbin_slice"].values())
    verdict = "" if total == planned_total else f", FAIL, planned {planned_total}"
    print(f"check_macro_set: block holds {total} macros{verdict}")
    failed |= total != planned_total

sys.exit(1 if failed else 0)
EOF
  then
    echo "check_macro_set: FAIL, macro set differs from the plan"
    status=1
  else
    echo "check_macro_set: macro set as planned"
  fi
fi

if [ $status -ne 0 ]; then
  echo "check_macro_set: FAIL"
else
  echo "check_macro_set: PASS"
fi
exit $status
