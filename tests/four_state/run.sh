#!/bin/sh
# Four-state reset simulation of mbin_top under Icarus

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/four_state
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"
cd "$root"

for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || { echo "four-state: $tool not found"; echo "FOUR STATE FAIL"; exit 1; }
done
[ -f "$cells" ] || { echo "four-state: missing $cells"; echo "FOUR STATE FAIL"; exit 1; }

# Give yosys an empty clock gate cell, kept as a black box
cat > "$out/cell_stubs.sv" << 'STUB'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
STUB

echo "four-state: converting the RTL with yosys"
yosys -q -l "$out/yosys.log" -p "read_slang --empty-blackboxes --top mbin_top $out/cell_stubs.sv \
  $(ls rtl/lib/*.sv rtl/macros/*.sv rtl/slice/*.sv rtl/top/*.sv | tr '\n' ' '); \
  hierarchy -top mbin_top; proc; bwmuxmap; write_verilog -noattr $out/mbin_top.v"

echo "four-state: compiling with iverilog"
iverilog -g2012 -o "$out/four_state.vvp" -s mbin_four_state_tb \
  "$out/mbin_top.v" "$cells" tests/four_state/mbin_four_state_tb.v > "$out/iverilog.log" 2>&1 || {
  cat "$out/iverilog.log"; echo "FOUR STATE FAIL"; exit 1; }

# Never assert either reset with --no-reset, so that the check is seen to fail
plusargs=""
[ "$1" = "--no-reset" ] && plusargs="+no_reset"
echo "four-state: simulating $plusargs"
timeout 600 vvp -n "$out/four_state.vvp" $plusargs > "$out/vvp.log" 2>&1 || true
grep -v "^FOUR STATE FAIL [0-9]" "$out/vvp.log" | grep -v "finish called"
grep "^FOUR STATE FAIL [0-9]" "$out/vvp.log" | head -4
grep -q "^FOUR STATE PASS" "$out/vvp.log"
