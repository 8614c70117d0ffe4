#!/usr/bin/env bash
# Continuous integration steps
set -u -o pipefail

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED in $((SECONDS - start)) s"
  fi
}

# Fail a signoff verdict other than PASS, OPEN or PARTIAL
verdict() {
  local log=$1
  shift
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local last
  last=$(grep -E '^SIGNOFF ' "$log" | tail -n 1)
  echo "ci: verdict '$last', exit $status"
  [ "$status" -eq 0 ] || return 1
  case "$last" in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) return 0 ;;
    *) return 1 ;;
  esac
}

mkdir -p build/ci

# Place without timing- and routability-driven modes and without setup
# repair, which take most of an hour here; make signoff runs them. Every
# step that reads the placed database must see the same settings.
export PLACE_TIMING_DRIVEN=0 PLACE_ROUTABILITY_DRIVEN=0 PLACE_REPAIR_SETUP=0

step function verdict build/ci/function.log \
  signoff run signoff/lestes_ws.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

step xcheck make xcheck

step placement make place

step early verdict build/ci/early.log \
  signoff run signoff/lestes_ws.toml --early build/flow/placed.odb

step floorplan make check-floorplan

step flow-checks make check-flow-checks

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
