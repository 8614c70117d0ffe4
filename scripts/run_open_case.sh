#!/usr/bin/env bash
# Known open bench case
set -u -o pipefail

test_name=${1:-switch8}
out=build/open_case
mkdir -p "$out"

# Build the bench outside signoff, with a behavioural clock gate
echo "open case: building the bench for +test=$test_name"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module lestes_ws_tb \
  -O2 -j 4 --build-jobs 4 -Mdir "$out/obj" \
  tb/ws_program.sv tb/ws_model.sv models/*.sv tests/sim/ICGx4_ASAP7_75t_R.sv rtl/*.sv tb/lestes_ws_tb.sv \
  > "$out/build.log" 2>&1 || { echo "open case: build failed, see $out/build.log"; exit 2; }

# Run it and report the bench's verdict
echo "open case: running +test=$test_name"
"$out/obj/Vlestes_ws_tb" "+test=$test_name" +period_ns=1.176 > "$out/$test_name.log" 2>&1
last=$(tail -n 1 "$out/$test_name.log")
grep -E "ERROR|BENCH" "$out/$test_name.log" | head -3
if [ "$last" = "BENCH PASS" ]; then
  echo "open case: $test_name passes"
  exit 0
fi
echo "open case: $test_name fails"
exit 1
