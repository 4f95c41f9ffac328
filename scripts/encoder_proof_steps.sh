# Encoder proof steps
# Sourced by prove_encoder_reset.sh and prove_encoder_gate.sh once the design reads. They set tool, name, work,
# sources, reset_cycles, window, limit, sby_bin, yosys_bin, extra_parameters, stage_difference and compared.

# Find the flops behind each clock gate
# The bank writers' words, the scheduler's tile and buffer flags and the bin input's word flag are cut into free
# inputs, so every tile stream and every word is among those checked. The logic behind them is then unused.
domains="slice:u_slice_clock.g_slice_gate[1].u_gate:slice_load encoder:u_slice.u_encoder_gate:encoder_load \
  buffer0:u_slice.u_buf0_gate:buffer0_load buffer1:u_slice.u_buf1_gate:buffer1_load copy:u_copy_gate:copy_load"
cuts="u_slice.tile_valid u_slice.tile_final u_slice.tile_buffer u_slice.buffer_busy u_slice.word_pending \
  u_slice.buf0_word u_slice.buf1_word"
prepare="read_slang --threads 1 $(for file in $sources; do printf '%s ' "$(basename "$file")"; done)-G STEP=@STEP@ \
-G RESET_CYCLES=$reset_cycles -G WINDOW=$window $extra_parameters--top encoder_domain_link
prep -top encoder_domain_link
flatten
setundef -undriven -anyseq
memory_map
opt_clean
async2sync
dffunmap
$(for cut in $cuts; do echo "select -assert-min 1 w:$cut"; done)
cutpoint $(for cut in $cuts; do printf 'w:%s ' "$cut"; done)
opt_clean"
mkdir -p "$work/gated"
for file in $sources; do
  cp "$file" "$work/gated/"
done
find="${prepare//@STEP@/0}"
for domain in $domains; do
  IFS=: read -r label gate load <<< "$domain"
  find="$find
select -set $label w:$gate.u_icg.enable %co2 %co1:+[CLK] t:\$dff %i
select -assert-min 1 @$label
tee -q -o $label.txt select -list @$label"
done
find="$find
select -assert-none t:\$dff w:clk %co1:+[CLK] %d $(for domain in $domains; do printf '@%s %%d ' "${domain%%:*}"; done)"
echo "$tool: finding the flops behind the clock gates"
if ! (cd "$work/gated" && timeout 300 "$yosys_bin" -p "$find" > read.log 2>&1); then
  grep -E "ERROR|error:" "$work/gated/read.log" | head -3 || tail -5 "$work/gated/read.log"
  echo "$tool: FAIL on $name, a flop is neither on clk nor behind one of the clock gates"
  exit 1
fi
declare -A counts
for domain in $domains; do
  label=${domain%%:*}
  counts[$label]=$(grep -c "/" "$work/gated/$label.txt" || true)
  echo "$tool: ${counts[$label]} flops behind the $label gate"
done

# Check that both encoders compute each stage alike from equal registers
# The copy's data registers are replaced by the real encoder's, so logic that is the same in both merges into one.
# The step check then leaves these stage outputs free, bound only by this check.
registers="word_stage count_word count_starts count_ends select_units select_word select_start_chunk \
  select_start_rank select_end_chunk select_end_rank select_start_byte select_end_byte"
outputs="chunk_starts chunk_ends length_units start_chunk start_rank start_byte end_chunk end_rank end_byte record"
same="${prepare//@STEP@/1}
cd encoder_domain_link"
for register in $registers; do
  same="$same
select -assert-min 1 w:u_copy_encoder.$register %ci1:+[Q] t:\$dff %i
delete w:u_copy_encoder.$register %ci1:+[Q] t:\$dff %i
connect -set u_copy_encoder.$register u_slice.u_encoder.$register"
done
same="$same
cd ..
cutpoint t:\$dff t:\$ff %u
opt_clean
opt_merge
opt_clean
sat -verify"
for output in $outputs; do
  same="$same -prove u_copy_encoder.$output u_slice.u_encoder.$output"
done
echo "$tool: checking that both encoders compute their stages alike"
status=0
(cd "$work/gated" && timeout 300 "$yosys_bin" -p "$same" > same.log 2>&1) || status=$?
if grep -q "model found: FAIL" "$work/gated/same.log"; then
  echo "$tool: FAIL on $name, $stage_difference"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "SAT proof finished - no model found: SUCCESS" "$work/gated/same.log"; then
  grep -E "ERROR|error:" "$work/gated/same.log" | head -3 || tail -5 "$work/gated/same.log"
  echo "$tool: FAIL on $name, the stage comparison did not run to a proof"
  exit 1
fi

cat > "$work/gate_map.v" << 'MAP'
module \$dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  wire clock;
  wire enable;
  \$dffe #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY), .EN_POLARITY(1'b1))
    _TECHMAP_REPLACE_ (.CLK(clock), .EN(enable), .D(D), .Q(Q));
endmodule
MAP

# Write the two proof jobs
# The release check runs from any state through the pin reset to the slice's own release, where every valid flag is
# clear, so both encoders' data registers are cut into free values there. The step check takes one edge from any
# state in which the domains agree, with the stage outputs cut as above.
for check in release step; do
  if [ "$check" = release ]; then
    step_check=0
    depth=$((reset_cycles + window + 1))
    free=$registers
  else
    step_check=1
    depth=2
    free=$outputs
  fi
  {
    echo "[options]"
    echo "mode bmc"
    echo "depth $depth"
    echo
    echo "[engines]"
    echo "smtbmc --presat yices"
    echo
    echo "[script]"
    echo "${prepare//@STEP@/$step_check}"
    for domain in $domains; do
      IFS=: read -r label gate load <<< "$domain"
      echo "select -set $label w:$gate.u_icg.enable %co2 %co1:+[CLK] t:\$dff %i"
      echo "select -assert-count ${counts[$label]} @$label"
      echo "rename -enumerate -pattern ${label}_flop_% @$label"
    done
    echo "techmap -map gate_map.v $(for domain in $domains; do printf 'c:%s_flop_* ' "${domain%%:*}"; done)"
    echo "cd encoder_domain_link"
    for domain in $domains; do
      IFS=: read -r label gate load <<< "$domain"
      for index in $(seq 0 $((counts[$label] - 1))); do
        echo "connect -port ${label}_flop_$index EN $load"
        echo "connect -port ${label}_flop_$index CLK clk"
      done
    done
    echo "cd .."
    echo "opt_clean"
    echo "select -assert-none t:\$dff t:\$dffe %u w:clk %co1:+[CLK] %d"
    for signal in $free; do
      echo "select -assert-min 1 w:u_slice.u_encoder.$signal"
      echo "select -assert-min 1 w:u_copy_encoder.$signal"
      echo "cutpoint w:u_slice.u_encoder.$signal w:u_copy_encoder.$signal"
    done
    echo "opt_clean"
    echo
    echo "[files]"
    for file in $sources "$work/gate_map.v"; do
      realpath "$file"
    done
  } > "$work/encoder_$check.sby"
done

# Run the release check, then the step check
for check in release step; do
  echo "$tool: running the $check check on $name, up to $limit seconds"
  start=$(date +%s)
  status=0
  (cd "$work" && timeout "$limit" "$sby_bin" -f "encoder_$check.sby" > "$check.log" 2>&1) || status=$?
  seconds=$(( $(date +%s) - start ))
  result=$(grep -oE "DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)" "$work/$check.log" | tail -1 \
    | grep -oE "[A-Z]+$" || true)
  if [ "$status" -eq 124 ]; then
    echo "$tool: FAIL on $name, the $check check gave no result within $limit seconds"
    exit 1
  fi
  if [ "$result" = "FAIL" ]; then
    grep -oE "Assert failed in encoder_domain_link: .*" "$work/$check.log" | sort -u | head -3 || true
    step=$(grep -oE "failed assertion .* step [0-9]+" "$work/$check.log" | grep -oE "[0-9]+$" | head -1 || true)
    echo "$tool: FAIL on $name, the domains differ at step ${step:-unknown} of the $check check" \
      "(trace in $work/encoder_$check/engine_0)"
    exit 1
  fi
  if [ "$result" != "PASS" ] || [ "$status" -ne 0 ]; then
    tail -5 "$work/$check.log"
    echo "$tool: FAIL on $name, the $check check ended with ${result:-no result}"
    exit 1
  fi
  echo "$tool: $check check passed in $seconds s"
done
echo "$tool: PASS on $name, the slice reads the same from $compared after every reset held for" \
  "$reset_cycles cycles or more"
