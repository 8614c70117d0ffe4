#!/usr/bin/env bash
# Tag parity ECO checks on bad inputs
set -u -o pipefail

cd "$(dirname "$0")/../.."
parity=$(realpath -m "${FLOW_BUILD:-build/flow}/../parity")
work=$(realpath -m build/parity_checks)
cases=tests/cases/parity_flops
mkdir -p "$work"
missed=0

# Run a case that must stop, and require its FAIL line and detail.
expect_fail() {
  local name=$1 log=$2 status=$3 fail_line=$4 detail=$5
  if [ "$status" -ne 0 ] && grep -q "$fail_line" "$log" && grep -qF -- "$detail" "$log"; then
    echo "parity checks: $name fails as it must: $(grep "$fail_line" "$log" | head -n 1)"
  else
    echo "parity checks: $name was not caught (exit $status), see $log"
    missed=$((missed + 1))
  fi
}

# cone extraction on small netlists
liberty=$(ls "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*)
cones() {
  python3 scripts/parity_cones.py --frozen $cases/frozen.v --new "$cases/$1.v" --names "$cases/$2" \
    --inverter INVx1_ASAP7_75t_R --liberty $liberty --out "$work/$1.cones.txt"
}
echo "parity checks: cones, new flop"
if cones new names.txt > "$work/cones_new.log" 2>&1 &&
  grep -qF 'flop {u_sched0.r3_parity_error$_SDFF_PN0_} DFFHQNx1_ASAP7_75t_L CLK {u_sched0.error_valid$_SDFF_PN0_} CLK' \
    "$work/new.cones.txt"; then
  echo "parity checks: cones, new flop passes"
else
  echo "parity checks: cones, new flop did not pass, see $work/cones_new.log"
  missed=$((missed + 1))
fi
for item in "new_other_clock names.txt feeds no register of the start" \
  "new_latch names.txt is not a flip-flop" \
  "new_unread names.txt no changed cone reads new flop" \
  "new names_taken.txt has the name of a cell of the database"; do
  read -r netlist names detail <<< "$item"
  echo "parity checks: cones, $netlist with $names"
  log="$work/cones_${netlist}_${names%.txt}.log"
  cones "$netlist" "$names" > "$log" 2>&1
  expect_fail "cones, $netlist with $names" "$log" $? "^parity_cones: FAIL" "$detail"
done

# new flop checks on the placed database
if [ ! -f "$parity/parity_placed.odb" ] || [ ! -f "$parity/parity_flops.txt" ]; then
  echo "parity checks: $parity/parity_placed.odb or parity_flops.txt is missing"
  exit 1
fi
orfs() {
  make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" \
    WORK_HOME="$parity" FLOW_BUILD="$parity" FLOW_VARIANT=parity NUM_CORES=4 \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" "$@"
}
database_case() {
  local name=$1 detail=$2
  echo "parity checks: $name"
  local log="$work/$name.log"
  CASE=$name PROJECT_DIR=$PWD orfs run RUN_SCRIPT="$PWD/tests/parity_checks/damage.tcl" \
    RUN_LOG_NAME_STEM="damage_$name" > "$log" 2>&1
  local status=$?
  if [ "$name" = intact ]; then
    if [ $status -eq 0 ] && grep -q "^damage intact: the checks passed" "$log"; then
      echo "parity checks: intact passes"
    else
      echo "parity checks: intact did not pass (exit $status), see $log"
      missed=$((missed + 1))
    fi
    return
  fi
  expect_fail "$name" "$log" $status "^FAIL damage $name:" "$detail"
}
database_case intact ""
database_case clock_open "/CLK is not connected"
database_case clock_on_signal "which is not a clock net"
database_case clock_undriven "no clock reaches"
database_case scan_in_on_chain "is not on its D net"
database_case unplaced "not placed"
database_case outside_core "lies outside the core"
database_case off_site "is not on a row's site"
database_case overlap "overlaps"
database_case hold "hold at the new flops' inputs"
database_case false_kept "is still false for setup after the repairs"
database_case wired "signal nets have wires before the route"
database_case no_guides "no global routes to route from"

if [ $missed -ne 0 ]; then
  echo "parity checks: FAIL, $missed bad inputs not caught"
  exit 1
fi
echo "parity checks: PASS, every bad input caught"
