#!/usr/bin/env bash
# Flow checks on damaged inputs
#
# Each case damages one input of a flow check (a constraint, the scan
# database, a register-file clock pin; a database without a clock tree for
# the branch report) and runs the check, which must stop with its FAIL
# line. The floorplan check then reads the database with a turned macro, and
# the placed database against another frozen outline.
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

if [ $missed -ne 0 ]; then
  echo "flow checks: FAIL, $missed damaged inputs not caught"
  exit 1
fi
echo "flow checks: PASS, every damaged input caught"
