#!/usr/bin/env bash
# Scan shift simulation
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)

# Take the netlist and order as arguments or from the environment. EXTRA is
# the number of bits shifted past the longest chain, TIMEOUT the seconds
# allowed to each tool.
netlist=${1:-${NETLIST:-build/flow/results/asap7/lestes_ws/base/6_final.v}}
order=${2:-${ORDER:-build/flow/reports/scan_order.txt}}
out=${OUT:-build/owncheck/scan_shift}
extra=${EXTRA:-512}
limit=${TIMEOUT:-900}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "scan shift: $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# check tools and inputs
for tool in iverilog vvp timeout awk sed; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for file in "$netlist" "$order" "$project/flow/config.mk" \
  "$project/models/fakeregfile_128x64.sv" "$project/models/fakeregfile_32x46.sv" \
  "$here/scan_shift_tb.sv" "$here/sequential_cells.v" "$platform/empty.v"; do
  [ -s "$file" ] || fail "missing or empty input $file"
done
mkdir -p "$out" || fail "cannot make $out"
echo "scan shift: netlist $netlist"
echo "scan shift: order $order"

# read the chain lengths
# Every line must read "scan_in[i] POSITION INSTANCE", with the positions of
# a chain counting up from 0 and the chains numbered from 0 without a gap.
awk -v lengths="$out/lengths.txt" -v names="$out/order_names.txt" '
  NF == 0 { next }
  NF != 3 || $1 !~ /^scan_in\[[0-9]+\]$/ || $2 !~ /^[0-9]+$/ {
    printf "unparsed line %d: %s\n", NR, $0; bad = 1; next
  }
  {
    chain = substr($1, 9, length($1) - 9) + 0
    if ($2 + 0 != count[chain] + 0) {
      printf "line %d: position %s of chain %d follows %d flops\n", NR, $2, chain, count[chain] + 0; bad = 1
    }
    count[chain]++
    if (chain > last) last = chain
    name = $3
    gsub(/\\/, "", name)
    print name > names
  }
  END {
    if (NR == 0) { print "empty order"; bad = 1 }
    for (chain = 0; chain <= last; chain++) {
      if (!(chain in count)) { printf "chain %d has no flops\n", chain; bad = 1 }
      printf "%d %d\n", chain, count[chain] > lengths
    }
    exit bad
  }' last=-1 "$order" || fail "scan order is not readable"
chains=$(wc -l < "$out/lengths.txt")
echo "scan shift: $chains chains in the order, $(wc -l < "$out/order_names.txt") flops"

# chains against the netlist's scan ports and the flow's chain plan
width=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;.*/\1/p' "$netlist" | head -n 1)
[ -n "$width" ] || fail "no scan_in bus in $netlist"
[ $((width + 1)) -eq "$chains" ] || fail "the netlist has $((width + 1)) scan_in ports, the order $chains chains"
core_chains=$(sed -n 's/^export SCAN_CHAINS_CORE *= *\([0-9]*\) *$/\1/p' "$project/flow/config.mk")
fabric_chains=$(sed -n 's/^export SCAN_CHAINS_FABRIC *= *\([0-9]*\) *$/\1/p' "$project/flow/config.mk")
[ -n "$core_chains" ] && [ -n "$fabric_chains" ] || fail "no chain plan in flow/config.mk"
[ $((core_chains + fabric_chains)) -eq "$chains" ] || \
  fail "the flow plans $core_chains + $fabric_chains chains, the order has $chains"

# every scan flop of the netlist in exactly one chain
awk -v names="$out/order_names.txt" '
  BEGIN { while ((getline line < names) > 0) { if (line in order) { print "twice in the order: " line; bad = 1 } order[line] = 1; listed++ } }
  $1 ~ /^SDF/ && NF >= 2 {
    name = $2; sub(/^\\/, "", name)
    flops++
    if (!(name in order)) { if (missing < 5) print "scan flop not in any chain: " name; missing++ }
    else found++
  }
  END {
    printf "%d scan flops in the netlist, %d of them in the order, %d order entries\n", flops, found, listed
    exit bad || missing || found != listed || flops == 0
  }' "$netlist" || fail "the order does not match the netlist's scan flops"

# make the cell models
# The platform's views are RVT only, so each is copied once per threshold
# with the suffix changed. Its flop and clock gate views are replaced by
# sequential_cells.v, which gives flops a clock-to-output delay.
cells="$out/cells"
mkdir -p "$cells"
models=()
for view in "$platform"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$platform/empty.v"; do
  [ -s "$view" ] || fail "missing platform view $view"
  for flavour in L R SL; do
    copy="$cells/$(basename "$view" .v)_$flavour.v"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$view" > "$copy" || fail "cannot copy $view"
    models+=("$copy")
  done
done

# compile
plusargs=(+extra="$extra")
while read -r chain length; do
  plusargs+=(+length"$chain"="$length")
done < "$out/lengths.txt"
echo "scan shift: compiling with Icarus"
start=$SECONDS
timeout "$limit" iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
  -P scan_shift_tb.CHAINS="$chains" -P scan_shift_tb.CORE_CHAINS="$core_chains" \
  "$here/scan_shift_tb.sv" "$here/sequential_cells.v" "${models[@]}" \
  "$project/models/fakeregfile_128x64.sv" "$project/models/fakeregfile_32x46.sv" \
  "$netlist" > "$out/compile.log" 2>&1
status=$?
head -n 20 "$out/compile.log"
[ "$status" -eq 0 ] || fail "iverilog stopped with status $status after $((SECONDS - start)) s, see $out/compile.log"
echo "scan shift: compiled in $((SECONDS - start)) s"

# simulate
start=$SECONDS
timeout "$limit" vvp -n "$out/scan_shift.vvp" "${plusargs[@]}" 2>&1 | tee "$out/simulation.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "vvp stopped with status $status after $((SECONDS - start)) s"
echo "scan shift: simulated in $((SECONDS - start)) s"

# judge the log
# Every chain must report PASS, and the last word must be the bench's own.
[ -s "$out/simulation.log" ] || fail "no simulation log"
passed=$(grep -cE '^chain +[0-9]+ .* PASS$' "$out/simulation.log")
[ "$passed" -eq "$chains" ] || fail "$passed of $chains chains pass"
grep -q '^scan shift: PASS' "$out/simulation.log" || fail "the simulation did not end with a pass"
echo "SCAN SHIFT PASS"
