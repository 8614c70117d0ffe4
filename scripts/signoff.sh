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

# start the project's own checks beside the sign-off command
own=(scan-shift xcheck layout-figures)
pids=()
for name in "${own[@]}"; do
  echo "signoff: own check $name started"
  make --no-print-directory "$name" > "build/signoff/$name.log" 2>&1 &
  pids+=($!)
done

echo "signoff: signoff run signoff/lestes_ws.toml -j $cores ${record[*]}"
signoff run signoff/lestes_ws.toml -j "$cores" --out build/signoff/lestes_ws "${record[@]}"
status=$?

# collect the own checks
missed=()
for index in "${!own[@]}"; do
  name=${own[$index]}
  if wait "${pids[$index]}"; then
    echo "signoff: own check $name passed"
  else
    echo "signoff: own check $name FAILED, see build/signoff/$name.log"
    missed+=("$name")
  fi
  tail -n 2 "build/signoff/$name.log"
done

echo "signoff: own checks failed: ${missed[*]:-none}"
[ "$status" -eq 0 ] && [ ${#missed[@]} -eq 0 ]
