#!/usr/bin/env bash
# Flow checks on damaged inputs
#
# Each case damages one input of a flow check (a constraint, the scan
# database, a register-file clock pin; a database without a clock tree for
# the branch report) and runs the check, which must stop with its FAIL
# line. The floorplan check then reads the database with a turned macro, and
# the placed database against another frozen outline, and the ECO's
# except-list check reads a list and a start that the ECO did not write.
set -u -o pipefail

cd "$(dirname "$0")/../.."
build=${FLOW_BUILD:-build/flow}
work=$(realpath -m build/flow_checks)
mkdir -p "$work"
if [ ! -f "$build/2_6_scan.odb" ]; then
  echo "flow checks: $build/2_6_scan.odb is missing"
  exit 1
fi

orfs() {
  make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" \
    WORK_HOME="$(realpath "$build")" FLOW_BUILD="$(realpath "$build")" NUM_CORES=4 \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" "$@"
}

missed=0
for case in unknown_name unconstrained_func unconstrained_shift unbounded_crossing macro_outside macro_turned open_supply \
    macro_clock_open branches_without_tree; do
  echo "flow checks: $case"
  log="$work/$case.log"
  CASE=$case CHECK_WORK=$work PROJECT_DIR=$PWD orfs run RUN_SCRIPT="$PWD/tests/flow_checks/damage.tcl" \
    RUN_LOG_NAME_STEM="damage_$case" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL damage $case:" "$log"; then
    echo "flow checks: $case fails as it must: $(grep "^FAIL damage $case:" "$log" | head -n 1)"
  else
    echo "flow checks: $case was not caught (exit $status), see $log"
    missed=$((missed + 1))
  fi
done

# Run the floorplan check on a damaged input and require the named item's FAIL line.
floorplan_case() {
  local name=$1 item=$2
  shift 2
  echo "flow checks: check-floorplan, $name"
  local log="$work/check_floorplan_$name.log"
  if orfs run RUN_SCRIPT="$PWD/scripts/check_floorplan.tcl" RUN_LOG_NAME_STEM="damage_check_floorplan_$name" \
    "$@" > "$log" 2>&1; then
    echo "flow checks: check-floorplan passed $name, see $log"
    missed=$((missed + 1))
  elif grep -q "^FAIL $item " "$log"; then
    echo "flow checks: check-floorplan fails as it must: $(grep "^FAIL $item " "$log" | head -n 1)"
  else
    echo "flow checks: check-floorplan stopped without FAIL $item, see $log"
    missed=$((missed + 1))
  fi
}
floorplan_case turned_macro macro_orientation CHECK_ODB="$work/macro_turned.odb"
floorplan_case other_outline outline CHECK_ODB="$work/macro_turned.odb" CORE_OUTLINE="144.720 230.040"

# Run the ECO's except-list check on a list that the stage did not write.
echo "flow checks: parity except list"
printf 'except = [\n  "_100001_",\n  "hold2002",\n]\n' > "$work/removed_except.toml"
cp signoff/lestes_ws_eco.toml "$work/eco_config.toml"
start=$(python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["frozen"]["start"])' "$work/eco_config.toml")
if ! python3 scripts/parity_except.py write "$work/removed_except.toml" "$work/eco_config.toml" --start "$start" \
    > "$work/parity_except_write.log" 2>&1; then
  echo "flow checks: parity except list could not be written, see $work/parity_except_write.log"
  missed=$((missed + 1))
fi
printf 'except = [\n  "_100001_",\n  "hold2003",\n]\n' > "$work/removed_other.toml"
for damage in other_list other_start; do
  other_start=$start
  list=$work/removed_except.toml
  [ $damage = other_list ] && list=$work/removed_other.toml
  [ $damage = other_start ] && other_start=build/flow/5_1_route.odb
  log="$work/parity_except_$damage.log"
  if python3 scripts/parity_except.py check "$list" "$work/eco_config.toml" --start "$other_start" > "$log" 2>&1; then
    echo "flow checks: parity except list passed $damage, see $log"
    missed=$((missed + 1))
  elif grep -q "^FAIL parity except:" "$log"; then
    echo "flow checks: parity except list fails as it must: $(grep "^FAIL parity except:" "$log" | head -n 1)"
  else
    echo "flow checks: parity except list stopped without its FAIL line on $damage, see $log"
    missed=$((missed + 1))
  fi
done

if [ $missed -ne 0 ]; then
  echo "flow checks: FAIL, $missed damaged inputs not caught"
  exit 1
fi
echo "flow checks: PASS, every damaged input caught"
