#!/bin/bash
# Prove that a changed run encoder drives the slice as the real one after every reset (tests/formal/encoder_domain.sv)
# Without an argument the changed encoder is top mutant 107: count_valid loses its reset.
# Usage: scripts/prove_encoder_reset.sh [changed copy of mbin_run_encoder]
# RESET_CYCLES sets the length of the pin reset in the release check, 16 by default.
# The proof runs on one clock. Every flop behind a clock gate becomes a flop on clk that loads when its gate passes.
# Passes only when both checks pass: a bounded run from any state through a reset, and one step from any state in
# which the two domains agree. A model, a time-out, an unknown result or unsatisfiable assumptions fail.
set -euo pipefail
encoder=rtl/slice/mbin_run_encoder.sv
sby_bin=${SBY:-sby}
yosys_bin=${YOSYS:-yosys}
limit=${PROOF_SECONDS:-300}
reset_cycles=${RESET_CYCLES:-16}
window=8

if [ $# -ge 1 ]; then
  changed=$1
  name=$(basename "$changed" .sv)
else
  changed=
  name=mutant_107
fi
if [ "$reset_cycles" -ne 16 ]; then
  name=${name}_reset_$reset_cycles
fi
work=build/encoder_proof/reset/$name
rm -rf "$work"
mkdir -p "$work"

# Write the changed encoder and an unchanged gate for it
# Mutant 107 gives count_valid the load of its released branch in reset too.
if [ -z "$changed" ]; then
  sed -e "s/^      count_valid <= 1'b0;\$/      count_valid <= word_stage_valid;/" "$encoder" \
    > "$work/encoder_changed.sv"
else
  if [ ! -f "$changed" ]; then
    echo "prove_encoder_reset: FAIL on $name, $changed does not exist"
    exit 1
  fi
  cp "$changed" "$work/encoder_changed.sv"
fi
if cmp -s "$encoder" "$work/encoder_changed.sv"; then
  echo "prove_encoder_reset: FAIL on $name, the changed encoder is the same as $encoder"
  exit 1
fi
echo "prove_encoder_reset: $name differs from $encoder in"
diff "$encoder" "$work/encoder_changed.sv" || true
sed -i "s/^module mbin_run_encoder (/module mbin_run_encoder_copy (/" "$work/encoder_changed.sv"
sed -e "s/^module mbin_clock_gate (/module mbin_clock_gate_copy (/" rtl/lib/mbin_clock_gate.sv > "$work/gate_copy.sv"

# Check that the design reads with the comparisons
sources="tests/formal/context_flag_cells.sv rtl/lib/mbin_clock_gate.sv $work/gate_copy.sv rtl/lib/mbin_reset_sync.sv \
  rtl/top/mbin_reset_tree.sv rtl/top/mbin_slice_clock.sv rtl/slice/mbin_queue.sv rtl/slice/mbin_bin_input.sv \
  rtl/slice/mbin_scheduler.sv rtl/slice/mbin_rect_set.sv rtl/slice/mbin_transposer.sv rtl/slice/mbin_bank_writer.sv \
  rtl/slice/mbin_run_encoder.sv rtl/slice/mbin_flush_output.sv rtl/slice/mbin_slice.sv $work/encoder_changed.sv \
  tests/formal/encoder_domain.sv"
echo "prove_encoder_reset: reading the design"
for step_check in 0 1; do
  if ! timeout 300 "$yosys_bin" -p "read_slang --threads 1 $sources -G STEP=$step_check \
      --top encoder_domain_link; prep -top encoder_domain_link; async2sync; select -assert-count 4 t:\$assert; \
      select -assert-min 1 w:u_copy_encoder.count_valid" > "$work/read_$step_check.log" 2>&1; then
    grep -E "ERROR|error:" "$work/read_$step_check.log" | head -3 || tail -5 "$work/read_$step_check.log"
    echo "prove_encoder_reset: FAIL on $name, the design did not read with the changed encoder and the comparisons"
    exit 1
  fi
done

# Prove on the common steps
tool=prove_encoder_reset
extra_parameters=
stage_difference="the changed encoder computes a stage differently from equal registers"
compared="both encoders"
source "$(dirname "$0")/encoder_proof_steps.sh"
