#!/usr/bin/env bash
# Stream a level's GDS

set -euo pipefail

level=$1
shift
extra_lefs=()
extra_gds=()
for view in "$@"; do
  case "$view" in
    *.lef) extra_lefs+=("$view") ;;
    *.gds) extra_gds+=("$view") ;;
    *) echo "stream: unknown view $view" >&2; exit 1 ;;
  esac
done

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
out=build/$level
def=$out/final.def
[ -s "$def" ] || { echo "stream: $def missing" >&2; exit 1; }

# Write the technology file with LEF paths relative to the DEF's folder
# KLayout resolves them from the DEF, and a wrong path loses every via with a warning only.
lefs=("$kit/lef/asap7_tech_1x_201209.lef")
for tag in L R SL; do
  lefs+=("$kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef")
done
lefs+=(build/platform/lef/fakeram_256x64.lef build/platform/lef/fakeram7_64x28.lef "${extra_lefs[@]}")
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$kit/KLayout/asap7.lyt" \
  --output "$out/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$out"

# Merge the cells' layouts into the routed DEF
# The SRAM macros have no layout in the kit, so their cells stay empty and are checked as black boxes.
gds=()
for tag in L R SL; do
  gds+=("$kit/gds/asap7sc7p5t_28_${tag}_220121a.gds")
done

# Clear the cells in each block's GDS that this level's layout also makes: the kit's cells, and the via cells of the
# vias that this level's DEF names. KLayout adds the shapes of a cell read twice, so the cells that both levels use held
# every shape twice. A generated via's name gives its rule, cut, rows and columns, so the same name is the same via.
for block_gds in "${extra_gds[@]}"; do
  cleared=$out/$(basename "${block_gds%.gds}")_blocks.gds
  "$PYTHON_EXE" - "$def" "$block_gds" "$cleared" "${gds[@]}" <<'PYTHON' || { echo "stream: cannot clear kit cells in $block_gds" >&2; exit 1; }
import re
import sys
import klayout.db as db

def_path, block_path, cleared_path, *kit_paths = sys.argv[1:]
with open(def_path) as handle:
    def_words = set(re.findall(r"[A-Za-z0-9_]+", handle.read()))
kit_names = set()
for path in kit_paths:
    kit = db.Layout()
    kit.read(path)
    kit_names.update(cell.name for cell in kit.each_cell())
block = db.Layout()
block.read(block_path)
count = 0
for cell in block.each_cell():
    if cell.name in kit_names or (cell.name.startswith("VIA_") and cell.name[4:] in def_words):
        cell.clear_shapes()
        cell.clear_insts()
        count += 1
block.write(cleared_path)
print(f"stream: {count} kit and via cells cleared in {cleared_path}")
PYTHON
  gds+=("$cleared")
done
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$level" -rd in_def="$def" -rd in_files="${gds[*]}" \
  -rd seal_file="" -rd out_file="$out/final.gds" -rd tech_file="$out/klayout.lyt" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$out/gds.log"

# Stop on lost vias or cells
if grep -E '^\[ERROR\]|Could not find|not found' "$out/gds.log"; then
  echo "stream: errors while streaming $level" >&2
  exit 1
fi
[ -s "$out/final.gds" ] || { echo "stream: no GDS written" >&2; exit 1; }
echo "stream: $out/final.gds, $(stat -c %s "$out/final.gds") bytes"
