#!/usr/bin/env bash
# Withdrawn macro check

set -euo pipefail

withdrawn=fakeram_256x128
status=0

[ $# -gt 0 ] || { echo "check_macro_set: no netlist given" >&2; exit 1; }

# Fail on any netlist that instantiates or names the macro
for netlist in "$@"; do
  if [ ! -s "$netlist" ]; then
    echo "check_macro_set: FAIL, $netlist missing or empty" >&2
    status=1
    continue
  fi
  if grep -n -w "$withdrawn" "$netlist" >&2; then
    echo "check_macro_set: FAIL, $netlist references $withdrawn" >&2
    status=1
  else
    echo "check_macro_set: $netlist clean"
  fi
done
exit $status
