#!/usr/bin/env bash
# Stage stamps of a run

set -euo pipefail

source_dir=${1:?usage: handoff_stamps.sh SOURCE_DIR [SCRIPT_TREE]}
root=$(cd "${2:-.}" && pwd)
mode=${SIGNOFF_MODE:-func}
echo "stamps: run in $source_dir, scripts and constraints in $root"

# List each level's stage stamps
for level in mbin_slice mbin_top; do
  for stage in synth floorplan pdn place cts grt route eco final gds views; do
    stamp=$source_dir/$level/$stage.sha
    [ -s "$stamp" ] || { echo "stamps: FAIL, $stamp missing"; exit 1; }
    printf '%-10s %-9s %s\n' "$level" "$stage" "$(cat "$stamp")"
  done
done

# Recompute the views and GDS stamps from the run's files and the tree's scripts
# The stamps name their inputs by path under build/, so the run's folders are linked there in a tree of their own.
tree=$(mktemp -d)
trap 'rm -rf "$tree"' EXIT
mkdir -p "$tree/build"
for level in mbin_slice mbin_top; do
  ln -s "$(cd "$source_dir/$level" && pwd)" "$tree/build/$level"
done
for folder in constraints flow scripts; do
  ln -s "$root/$folder" "$tree/$folder"
done
# The same inputs, in the same order, and the same settings as the views rule of the Makefile
common="flow/abstract.tcl flow/view_tables.tcl flow/view_tables.py flow/common.tcl flow/checks.tcl"
checks=(
  "mbin_slice/views.sha|$mode  |build/mbin_slice/final.odb constraints/mbin_slice.sdc $common flow/mbin_slice.tcl"
  "mbin_top/views.sha|$mode SLICE_VIEWS=build/mbin_slice/views --slice-views build/mbin_slice/views|build/mbin_top/final.odb constraints/mbin_top.sdc $common flow/mbin_top.tcl"
  "mbin_slice/gds.sha||build/mbin_slice/final.odb scripts/stream_gds.sh"
  "mbin_top/gds.sha|build/mbin_slice/views/mbin_slice.lef build/mbin_slice/final.gds|build/mbin_top/final.odb build/mbin_slice/views/mbin_slice.lef build/mbin_slice/final.gds scripts/stream_gds.sh"
)
failed=0
for check in "${checks[@]}"; do
  IFS='|' read -r stamp settings inputs <<< "$check"
  # shellcheck disable=SC2086
  (cd "$tree" && "$root/scripts/stamp.sh" "$tree/recomputed.sha" "$settings" $inputs > /dev/null)
  if [ "$(cat "$tree/recomputed.sha")" = "$(cat "$source_dir/$stamp")" ]; then
    echo "stamps: $stamp matches the final database and the tree's scripts"
  else
    echo "stamps: FAIL, $stamp differs from the final database and the tree's scripts"
    failed=1
  fi
  rm -f "$tree/recomputed.sha"
done
exit $failed
