#!/bin/bash
# Directed STATUS, prim_ready and csr_rdata test of mbin_top
# Usage: tests/directed/run.sh [NAME 'SED EXPRESSION' RTL_FILE] [+PLUSARG...]
# With a name, the test runs on a copy of the RTL under build/directed/NAME with one file changed. DIRECTED_NAME
# names the folder of a run on the unchanged RTL.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "directed: $1"
  echo "DIRECTED FAIL"
  exit 1
}

name=${DIRECTED_NAME:-committed}
expression=""
target=""
if [ $# -ge 3 ] && [ "${1#+}" = "$1" ]; then
  name=$1
  expression=$2
  target=$3
  shift 3
fi
plusargs=("$@")
out=build/directed/$name
rm -rf "$out"
mkdir -p "$out"

for tool in verilator timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
verilator --version | grep -q '^Verilator 5\.' || fail "Verilator 5 is needed, found $(verilator --version)"

# Copy the RTL and change one file
rtl=rtl
if [ -n "$target" ]; then
  [ -f "$target" ] || fail "no file $target"
  mkdir -p "$out/rtl"
  cp -r rtl/lib rtl/slice rtl/top rtl/macros "$out/rtl/"
  sed -e "$expression" "$target" > "$out/$target"
  cmp -s "$target" "$out/$target" && fail "$name left $target unchanged"
  echo "directed: $name changes $target"
  diff "$target" "$out/$target"
  rtl=$out/rtl
fi

# Model the kit's clock gate
cat > "$out/clock_gate_model.sv" << 'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch begin
    if (!CLK) enable = ENA || SE;
  end
  assign GCLK = CLK && enable;
endmodule
MODEL

# Build with the bench's components
# DIRECTED_ASSERTIONS=0 leaves out the RTL's assertions, so that a changed copy runs on past the first one.
assert_flag=--assert
[ "${DIRECTED_ASSERTIONS:-1}" = 0 ] && assert_flag=--no-assert
files=("$out/clock_gate_model.sv" $rtl/macros/*.sv $rtl/lib/*.sv $rtl/slice/*.sv $rtl/top/*.sv
       model/mbin_model_pkg.sv tb/mbin_tb_pkg.sv tb/mbin_axi_slave.sv tb/mbin_csr_driver.sv tb/mbin_prim_driver.sv
       tests/directed/mbin_directed_tb.sv)
echo "directed: building $name with Verilator"
start=$(date +%s)
timeout 600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY $assert_flag --top-module mbin_directed_tb -o directed \
  --Mdir "$out/obj" -j 2 --threads 1 "${files[@]}" > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"; fail "the test did not build, see $out/build.log"; }
echo "directed: built in $(( $(date +%s) - start )) s"

# Run and keep the log
start=$(date +%s)
timeout 300 "$out/obj/directed" "${plusargs[@]}" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
echo "directed: ran in $(( $(date +%s) - start )) s"
[ "$status" -eq 124 ] && fail "the run timed out"
[ "$status" -ne 0 ] && fail "the run ended with status $status"

# Accept nothing but a clean last line with every figure present
last=$(grep -E '^DIRECTED (PASS|FAIL)$' "$out/run.log" | tail -1)
[ -n "$last" ] || fail "the run printed no final line"
[ "$last" = "DIRECTED PASS" ] || fail "the run failed, see $out/run.log"
for figure in directed_least_open_to_open directed_least_completion_to_ready directed_status_reads_across_close \
    directed_status_reads_around_response directed_idle_windows directed_rdata_changes_at_ack; do
  value=$(awk -v key="$figure" '$1 == "FIGURE" && $2 == key {print $3}' "$out/run.log")
  [ -n "$value" ] || fail "the run printed no $figure"
  [ "$value" -gt 0 ] || fail "$figure is $value"
done
echo "DIRECTED PASS"
