#!/bin/bash
# Prove that the encoder domain behind a changed clock gate drives the slice as the real one
# (tests/formal/encoder_domain.sv)
# Without an argument the changed gate is slice mutant 9: the test enable of the encoder's gate is inverted, so with
# scan_en low the gate is always open. With mutant_105 the gate is unchanged and its enable is a register that loads
# 1 on every slice edge, which is encoder_clock_on with its reset term stuck active.
# Usage: scripts/prove_encoder_gate.sh [changed copy of mbin_clock_gate | mutant_105]
# RESET_CYCLES sets the length of the pin reset in the release check, 16 by default.
# The proof runs on one clock. Every flop behind a clock gate becomes a flop on clk that loads when its gate passes.
# Passes only when both checks pass: a bounded run from any state through a reset, and one step from any state in
# which the two domains agree. A model, a time-out, an unknown result or unsatisfiable assumptions fail.
set -euo pipefail
gate=rtl/lib/mbin_clock_gate.sv
sby_bin=${SBY:-sby}
yosys_bin=${YOSYS:-yosys}
limit=${PROOF_SECONDS:-300}
reset_cycles=${RESET_CYCLES:-16}
window=8

stuck=0
if [ $# -ge 1 ] && [ "$1" = mutant_105 ]; then
  changed=
  name=mutant_105
  stuck=1
elif [ $# -ge 1 ]; then
  changed=$1
  name=$(basename "$changed" .sv)
else
  changed=
  name=mutant_9
fi
if [ "$reset_cycles" -ne 16 ]; then
  name=${name}_reset_$reset_cycles
fi
work=build/encoder_proof/gate/$name
rm -rf "$work"
mkdir -p "$work"

# Write the changed gate and an unchanged encoder behind it
# Mutant 9 inverts the wrapper's test enable at the kit cell's SE pin.
if [ "$stuck" -eq 1 ]; then
  cp "$gate" "$work/gate_changed.sv"
  echo "prove_encoder_gate: $name keeps $gate and loads its enable with 1 on every slice edge"
else
  if [ -z "$changed" ]; then
    sed -e "s/^    \.SE   (test_enable),\$/    .SE   (!test_enable),/" "$gate" > "$work/gate_changed.sv"
  else
    if [ ! -f "$changed" ]; then
      echo "prove_encoder_gate: FAIL on $name, $changed does not exist"
      exit 1
    fi
    cp "$changed" "$work/gate_changed.sv"
  fi
  if cmp -s "$gate" "$work/gate_changed.sv"; then
    echo "prove_encoder_gate: FAIL on $name, the changed gate is the same as $gate"
    exit 1
  fi
  echo "prove_encoder_gate: $name differs from $gate in"
  diff "$gate" "$work/gate_changed.sv" || true
fi
sed -i "s/^module mbin_clock_gate (/module mbin_clock_gate_copy (/" "$work/gate_changed.sv"
sed -e "s/^module mbin_run_encoder (/module mbin_run_encoder_copy (/" rtl/slice/mbin_run_encoder.sv \
  > "$work/encoder_copy.sv"

# Check that the design reads with the comparisons
sources="tests/formal/context_flag_cells.sv rtl/lib/mbin_clock_gate.sv $work/gate_changed.sv \
  rtl/lib/mbin_reset_sync.sv rtl/top/mbin_reset_tree.sv rtl/top/mbin_slice_clock.sv rtl/slice/mbin_queue.sv \
  rtl/slice/mbin_bin_input.sv rtl/slice/mbin_scheduler.sv rtl/slice/mbin_rect_set.sv rtl/slice/mbin_transposer.sv \
  rtl/slice/mbin_bank_writer.sv \
  rtl/slice/mbin_run_encoder.sv rtl/slice/mbin_flush_output.sv rtl/slice/mbin_slice.sv $work/encoder_copy.sv \
  tests/formal/encoder_domain.sv"
echo "prove_encoder_gate: reading the design"
for step_check in 0 1; do
  if ! timeout 300 "$yosys_bin" -p "read_slang --threads 1 $sources -G STEP=$step_check \
      -G STUCK_ENABLE=$stuck --top encoder_domain_link; prep -top encoder_domain_link; async2sync; \
      select -assert-count 4 t:\$assert; select -assert-min 1 w:u_copy_encoder.count_valid" \
      > "$work/read_$step_check.log" 2>&1; then
    grep -E "ERROR|error:" "$work/read_$step_check.log" | head -3 || tail -5 "$work/read_$step_check.log"
    echo "prove_encoder_gate: FAIL on $name, the design did not read with the changed gate and the comparisons"
    exit 1
  fi
done

# Prove on the common steps
tool=prove_encoder_gate
extra_parameters="-G STUCK_ENABLE=$stuck "
stage_difference="the two encoders compute a stage differently from equal registers"
compared="both encoder domains"
source "$(dirname "$0")/encoder_proof_steps.sh"
