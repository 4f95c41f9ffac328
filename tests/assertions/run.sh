#!/bin/bash
# Run the bench on a changed copy of the RTL and expect one of the RTL's assertions to fail
# Usage: tests/assertions/run.sh NAME 'SED EXPRESSION' RTL_FILE TEST...
# Fails unless the change applied, the bench built, and some run printed a failed assertion.
set -euo pipefail
name=$1
expression=$2
target=$3
shift 3
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/cases/assertions/$name
rm -rf "$out"
mkdir -p "$out/rtl"
cd "$root"
for tool in verilator make; do
  command -v $tool > /dev/null || { echo "assertions: $tool not found"; echo "ASSERTIONS FAIL"; exit 1; }
done

# Copy the RTL and change one file
cp -r rtl/lib rtl/slice rtl/top "$out/rtl/"
sed -e "$expression" "$target" > "$out/rtl/${target#rtl/}"
if cmp -s "$target" "$out/rtl/${target#rtl/}"; then
  echo "assertions: $name left $target unchanged"
  echo "ASSERTIONS FAIL"
  exit 1
fi
echo "assertions: $name changes $target"
diff "$target" "$out/rtl/${target#rtl/}" || true

# Build the bench on the copy
files=$(python3 -c "
import json
design = json.load(open('design.json'))
print(' '.join(design['files'] + [f for f in design['bench']['files'] if not f.startswith('rtl/')]))")
files=$(echo "$files" | sed "s|rtl/|$out/rtl/|g")

# Model the kit's clock gate, and take the macros' models from the repository
cat > "$out/clock_gate_model.sv" << 'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch begin
    if (!CLK) enable = ENA || SE;
  end
  assign GCLK = CLK && enable;
endmodule
MODEL
files="$out/clock_gate_model.sv $(ls rtl/macros/*.sv | tr '\n' ' ') $files"
echo "assertions: building the bench"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --assert --Mdir "$out/obj" --binary --top-module mbin_tb -o bench -Imodel -Itb \
  -I"$out/rtl/lib" -I"$out/rtl/slice" -I"$out/rtl/top" $files -j 4 > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"; echo "assertions: the bench did not build"; echo "ASSERTIONS FAIL"; exit 1; }

# Run the tests and look for a failed assertion
caught=0
for test in "$@"; do
  echo "assertions: running +test=$test"
  timeout 300 "$out/obj/bench" +test=$test +period_ns=1 > "$out/$test.log" 2>&1 || true
  if grep -q -i "assertion failed\|Assertion failed" "$out/$test.log"; then
    grep -i -m1 "assertion failed" "$out/$test.log"
    caught=1
  fi
done
if [ $caught -eq 0 ]; then
  echo "assertions: no assertion failed on $name"
  echo "ASSERTIONS PASS (no failure seen)"
  exit 0
fi
echo "assertions: an assertion failed on $name"
exit 1
