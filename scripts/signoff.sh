#!/usr/bin/env bash
# Whole sign-off run
set -u -o pipefail

cd "$(dirname "$0")/.."
mkdir -p build/signoff
cores=${SIGNOFF_CORES:-12}
# SIGNOFF_RECORD=1 renews runs/signoff.csv from this run's figures
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi

# Start the project's own checks of one configuration beside its sign-off.
own_pids=()
own_names=()
start_own() {
  local name
  for name in "$@"; do
    echo "signoff: own check $name started"
    make --no-print-directory "$name" > "build/signoff/$name.log" 2>&1 &
    own_pids+=($!)
    own_names+=("$name")
  done
}

# Collect the own checks started so far.
missed=()
collect_own() {
  local index name
  for index in "${!own_pids[@]}"; do
    name=${own_names[$index]}
    if wait "${own_pids[$index]}"; then
      echo "signoff: own check $name passed"
    else
      echo "signoff: own check $name FAILED, see build/signoff/$name.log"
      missed+=("$name")
    fi
    tail -n 2 "build/signoff/$name.log"
  done
  own_pids=()
  own_names=()
}

# 'frozen' as the argument runs the frozen design's part alone
part=${1:-all}

# frozen design
start_own scan-shift xcheck layout-figures
echo "signoff: signoff run signoff/lestes_ws.toml -j $cores ${record[*]}"
signoff run signoff/lestes_ws.toml -j "$cores" --out build/signoff/lestes_ws "${record[@]}"
frozen=$?
collect_own

if [ "$part" = frozen ]; then
  echo "signoff: frozen design exit $frozen"
  echo "signoff: own checks failed: ${missed[*]:-none}"
  [ "$frozen" -eq 0 ] && [ ${#missed[@]} -eq 0 ]
  exit
fi

# parity ECO
start_own scan-shift-parity xcheck-parity layout-figures-parity
echo "signoff: signoff run signoff/lestes_ws_eco.toml -j $cores ${record[*]}"
signoff run signoff/lestes_ws_eco.toml -j "$cores" --out build/signoff/lestes_ws_eco "${record[@]}"
eco=$?
collect_own

# hand-off views of the ECO database
echo "signoff: make handoff"
if make --no-print-directory handoff > build/signoff/handoff.log 2>&1; then
  echo "signoff: hand-off views written"
  handoff=0
else
  echo "signoff: hand-off views FAILED, see build/signoff/handoff.log"
  handoff=1
fi
tail -n 2 build/signoff/handoff.log

echo "signoff: frozen design exit $frozen, parity ECO exit $eco, hand-off exit $handoff"
echo "signoff: own checks failed: ${missed[*]:-none}"
[ "$frozen" -eq 0 ] && [ "$eco" -eq 0 ] && [ "$handoff" -eq 0 ] && [ ${#missed[@]} -eq 0 ]
