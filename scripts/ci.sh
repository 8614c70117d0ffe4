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

# Start a step beside the others, with its output in its own log
background_pids=()
background_names=()
start_step() {
  local name=$1
  shift
  echo "ci: step $name started beside the others: $*"
  (
    start=$SECONDS
    if "$@" > "build/ci/$name.out" 2>&1; then
      echo "passed $((SECONDS - start))" > "build/ci/$name.status"
    else
      echo "FAILED $((SECONDS - start))" > "build/ci/$name.status"
    fi
  ) &
  background_pids+=($!)
  background_names+=("$name")
}

# Wait for every step started beside the others and count it
collect_steps() {
  local index name result seconds
  for index in "${!background_pids[@]}"; do
    name=${background_names[$index]}
    wait "${background_pids[$index]}"
    echo "ci: output of step $name"
    cat "build/ci/$name.out"
    read -r result seconds < "build/ci/$name.status" || result=FAILED
    if [ "$result" = passed ]; then
      passed=$((passed + 1))
      echo "ci: step $name passed in $seconds s"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "ci: step $name FAILED in ${seconds:-?} s"
    fi
  done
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
rm -f build/ci/*.status

# Place without timing- and routability-driven modes and without setup
# repair, which take most of an hour here; make signoff runs them. Every
# step that reads the placed database must see the same settings.
export PLACE_TIMING_DRIVEN=0 PLACE_ROUTABILITY_DRIVEN=0 PLACE_REPAIR_SETUP=0

# The function checks need no layout, so they run beside the flow, and the
# flow checks start once the scan database is built.
start_step function verdict build/ci/function.log \
  signoff run signoff/lestes_ws.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

step xcheck make xcheck

step scan make scan

start_step flow-checks env FLOW_BUILD=build/flow tests/flow_checks/run.sh

step placement make place

step early verdict build/ci/early.log \
  signoff run signoff/lestes_ws.toml --early build/flow/placed.odb

step floorplan make check-floorplan

collect_steps

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
