#!/usr/bin/env bash
# Four-state simulation of the RTL
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
out=${OUT:-build/owncheck/xcheck}
limit=${TIMEOUT:-600}

fail() {
  echo "xcheck: $*"
  echo "XCHECK FAIL"
  exit 1
}

# check tools and inputs
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
mkdir -p "$out" || fail "cannot make $out"

# gather the sources
# Each argument is a file compiled in place of the RTL file of its name.
sources=()
for file in "$project"/rtl/*.sv; do
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      echo "xcheck: $replacement replaces rtl/$(basename "$file")"
      file=$replacement
    fi
  done
  sources+=("$file")
done
for replacement in "$@"; do
  [ -s "$replacement" ] || fail "missing replacement $replacement"
  [ -s "$project/rtl/$(basename "$replacement")" ] || fail "$replacement matches no RTL file"
done
sources+=("$project"/models/fakeregfile_128x64.sv "$project"/models/fakeregfile_32x46.sv
  "$project"/tests/sim/ICGx4_ASAP7_75t_R.sv "$here/xcheck_tb.sv")
for file in "${sources[@]}"; do
  [ -s "$file" ] || fail "missing source $file"
done
[ "${#sources[@]}" -gt 4 ] || fail "no RTL in $project/rtl"

# compile
# Icarus warns that it makes some always_comb blocks sensitive to a whole
# array, and that $error is not synthesizable. Both are harmless here, and
# are counted apart so that any other message is seen.
echo "xcheck: compiling ${#sources[@]} files with Icarus"
timeout "$limit" iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb "${sources[@]}" > "$out/compile.log" 2>&1
status=$?
known='constant selects in always_\* processes are not fully supported|System task \(\$error\) cannot be synthesized'
echo "xcheck: $(grep -cE "$known" "$out/compile.log") known Icarus warnings"
grep -vE "$known" "$out/compile.log"
[ "$status" -eq 0 ] || fail "iverilog stopped with status $status, see $out/compile.log"

# simulate
start=$SECONDS
timeout "$limit" vvp -n "$out/xcheck.vvp" 2>&1 | tee "$out/simulation.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "vvp stopped with status $status after $((SECONDS - start)) s"
echo "xcheck: simulated in $((SECONDS - start)) s"

# judge the log
[ -s "$out/simulation.log" ] || fail "no simulation log"
checks=$(grep -c '^check ' "$out/simulation.log")
passed=$(grep -cE '^check .* PASS$' "$out/simulation.log")
[ "$checks" -gt 0 ] && [ "$passed" -eq "$checks" ] || fail "$passed of $checks checks pass"
grep -q '^xcheck: PASS$' "$out/simulation.log" || fail "the simulation did not end with a pass"
echo "XCHECK PASS"
