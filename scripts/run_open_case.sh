#!/usr/bin/env bash
# Slot-token bench cases, run outside signoff
set -u -o pipefail

# Take test names and plusargs (such as +cases=10 or +model_only) in any order
tests=()
plusargs=()
for arg in "$@"; do
  case "$arg" in
    +*) plusargs+=("$arg") ;;
    *) tests+=("$arg") ;;
  esac
done
if [ ${#tests[@]} -eq 0 ]; then
  tests=(switch8 token_handoff nonholder_buffer token_cost past_depth loop_exits cascade_free switch32_nested switch32_depth switch32_loop)
fi
out=${OPEN_CASE_OUT:-build/open_case}
mkdir -p "$out"

# Build the bench outside signoff, with a behavioural clock gate
echo "open case: building the bench"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module lestes_ws_tb \
  -O2 -j 4 --build-jobs 4 -Mdir "$out/obj" \
  tb/ws_program.sv tb/ws_model.sv models/*.sv tests/sim/ICGx4_ASAP7_75t_R.sv rtl/*.sv tb/lestes_ws_tb.sv \
  > "$out/build.log" 2>&1 || { echo "open case: build failed, see $out/build.log"; exit 2; }

# Run each case and report the bench's verdict
failed=0
for test_name in "${tests[@]}"; do
  echo "open case: running +test=$test_name ${plusargs[*]}"
  "$out/obj/Vlestes_ws_tb" "+test=$test_name" "${plusargs[@]}" +period_ns=1.176 > "$out/$test_name.log" 2>&1
  grep -E "ERROR|ERRCAP|BENCH" "$out/$test_name.log" | head -3
  if [ "$(grep -E '^BENCH ' "$out/$test_name.log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "open case: $test_name passes"
  else
    echo "open case: $test_name fails"
    failed=$((failed + 1))
  fi
done
echo "open case: ${#tests[@]} run, $failed failed"
[ "$failed" -eq 0 ]
