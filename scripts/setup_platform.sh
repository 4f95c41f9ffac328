#!/usr/bin/env bash
# Installed macro set

set -euo pipefail

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
out=${1:-build/platform}
withdrawn=fakeram_256x128

[ -d "$kit" ] || { echo "setup: platform folder $kit not found" >&2; exit 1; }

# Start from an empty folder so that a macro dropped from the kit goes too
rm -rf "$out/lef" "$out/lib" "$out/verilog" "$out/gds"
mkdir -p "$out/lef" "$out/lib" "$out/verilog" "$out/gds"

# Copy every macro view but the withdrawn one
count=0
for view in "$kit"/lef/fakeram*.lef "$kit"/lef/fakeregfile*.lef \
            "$kit"/lib/NLDM/fakeram*.lib "$kit"/lib/NLDM/fakeregfile*.lib \
            "$kit"/verilog/fakeram* "$kit"/verilog/fakeregfile* \
            "$kit"/gds/fakeram* "$kit"/gds/fakeregfile*; do
  [ -e "$view" ] || continue
  name=$(basename "$view")
  case "$name" in
    "$withdrawn".*) echo "setup: leaving out $name"; continue ;;
  esac
  case "$view" in
    */lef/*) dest=lef ;;
    */lib/*) dest=lib ;;
    */verilog/*) dest=verilog ;;
    */gds/*) dest=gds ;;
  esac
  cp "$view" "$out/$dest/$name"
  count=$((count + 1))
done
echo "setup: installed $count macro views in $out"

# Check the result
if grep -rl "$withdrawn" "$out" >/dev/null; then
  echo "setup: FAIL, $withdrawn still named in $out:" >&2
  grep -rl "$withdrawn" "$out" >&2
  exit 1
fi
for macro in fakeram_256x64 fakeram7_64x28; do
  for view in lef/$macro.lef lib/$macro.lib; do
    [ -s "$out/$view" ] || { echo "setup: FAIL, $out/$view missing" >&2; exit 1; }
  done
done
echo "setup: macro set clean"
