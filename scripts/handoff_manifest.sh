#!/usr/bin/env bash
# Hand-off manifest

set -euo pipefail

source_dir=${1:?usage: handoff_manifest.sh SOURCE_DIR HANDOFF_DIR [COMMIT SCRIPT_TREE]}
handoff=${2:?usage: handoff_manifest.sh SOURCE_DIR HANDOFF_DIR [COMMIT SCRIPT_TREE]}
sources=${3:-}
tree=${4:-.}
manifest=$handoff/MANIFEST
draft=$manifest.draft

# Name what each view is for
purpose() {
  case "$1" in
    mbin_top.gds) echo "top layout, the four slice layouts merged" ;;
    mbin_slice.gds) echo "slice layout" ;;
    *.lef) echo "abstract for placement and routing" ;;
    *_SS_early.lib) echo "timing model, slow corner, earliest changes (read with -min)" ;;
    *_TT_early.lib) echo "timing model, typical corner, earliest changes (read with -min)" ;;
    *_FF_early.lib) echo "timing model, fast corner, earliest changes (read with -min)" ;;
    *_SS.lib) echo "timing model, slow corner, latest changes (read with -max)" ;;
    *_TT.lib) echo "timing model, typical corner, latest changes (read with -max)" ;;
    *_FF.lib) echo "timing model, fast corner, latest changes (read with -max)" ;;
    mbin_top.v) echo "final netlist, slices as mbin_slice" ;;
    *.v) echo "final netlist" ;;
    *.spef) echo "extracted parasitics of the final netlist" ;;
    *_func.sdc) echo "constraints, functional mode" ;;
    *_shift.sdc) echo "constraints, scan shift mode" ;;
    *) return 1 ;;
  esac
}

# Record the checkout and the run
commit=$(git rev-parse HEAD)
describe=$(git describe --always --dirty=-dirty)
{
  echo "Mataro-BIN hand-off views"
  echo
  echo "checkout   $describe ($commit)"
  if [ -n "$(git status --porcelain)" ]; then
    echo "tree       dirty: the views were made with uncommitted changes in the checkout"
  else
    echo "tree       clean"
  fi
  if [ -n "$sources" ]; then
    echo "sources    constraints and flow scripts of $(git rev-parse --short "$sources") ($(git rev-parse "$sources"))"
  else
    echo "sources    constraints and flow scripts of the checkout"
  fi
  echo "run        $(cd "$source_dir" && pwd)"
  echo "written    by make handoff (scripts/handoff_manifest.sh)"
  echo
  echo "Views"
  echo
  printf '%-24s %12s  %-64s  %s\n' file bytes sha256 purpose
} > "$draft"

# List every view with its checksum
count=0
for view in mbin_top.gds mbin_slice.gds mbin_top.lef mbin_slice.lef \
  mbin_top_SS.lib mbin_top_TT.lib mbin_top_FF.lib mbin_slice_SS.lib mbin_slice_TT.lib mbin_slice_FF.lib \
  mbin_top_SS_early.lib mbin_top_TT_early.lib mbin_top_FF_early.lib \
  mbin_slice_SS_early.lib mbin_slice_TT_early.lib mbin_slice_FF_early.lib \
  mbin_top.v mbin_slice.v mbin_top.spef mbin_slice.spef \
  mbin_top_func.sdc mbin_top_shift.sdc mbin_slice_func.sdc mbin_slice_shift.sdc; do
  [ -s "$handoff/$view" ] || { echo "manifest: FAIL, $handoff/$view missing"; exit 1; }
  printf '%-24s %12s  %-64s  %s\n' "$view" "$(stat -c %s "$handoff/$view")" \
    "$(sha256sum < "$handoff/$view" | cut -d' ' -f1)" "$(purpose "$view")" >> "$draft"
  count=$((count + 1))
done

# Compare each layout with the file that sign-off read
{
  echo
  echo "Layouts against sign-off's files"
  echo
  printf '%-24s %-64s  %-24s %s\n' file sha256 "sign-off's file" sha256
} >> "$draft"
for level in mbin_top mbin_slice; do
  handed=$(sha256sum < "$handoff/$level.gds" | cut -d' ' -f1)
  signed=$(sha256sum < "$source_dir/$level/final.gds" | cut -d' ' -f1)
  printf '%-24s %-64s  %-24s %s\n' "$level.gds" "$handed" "$level/final.gds" "$signed" >> "$draft"
  [ "$handed" = "$signed" ] || { echo "manifest: FAIL, $level.gds differs from $source_dir/$level/final.gds"; exit 1; }
done

# Record the databases and the stage stamps of the run
{
  echo
  echo "Databases"
  echo
  for level in mbin_slice mbin_top; do
    for file in final.odb final.def final.v final.spef final.gds; do
      printf '%-24s %12s  %s\n' "$level/$file" "$(stat -c %s "$source_dir/$level/$file")" \
        "$(sha256sum < "$source_dir/$level/$file" | cut -d' ' -f1)"
    done
  done
  echo
  echo "Stage stamps"
  echo
} >> "$draft"
scripts/handoff_stamps.sh "$source_dir" "$tree" >> "$draft" || { cat "$draft"; echo "manifest: FAIL, stamps of $source_dir"; exit 1; }
mv "$draft" "$manifest"
echo "manifest: $manifest, $count views from $source_dir at $describe"
