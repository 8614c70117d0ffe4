#!/usr/bin/env bash
# Whole sign-off run
set -u -o pipefail

cd "$(dirname "$0")/.."
mkdir -p build/signoff
missed=()

# run one of the project's own checks
own() {
  local name=$1
  shift
  echo "signoff: own check $name"
  if "$@" > "build/signoff/$name.log" 2>&1; then
    echo "signoff: own check $name passed"
  else
    echo "signoff: own check $name FAILED, see build/signoff/$name.log"
    missed+=("$name")
  fi
  tail -n 3 "build/signoff/$name.log"
}

own scan_shift make --no-print-directory scan-shift
own xcheck make --no-print-directory xcheck
own layout_figures make --no-print-directory layout-figures

echo "signoff: signoff run signoff/lestes_ws.toml"
signoff run signoff/lestes_ws.toml --out build/signoff/lestes_ws
status=$?

echo "signoff: own checks failed: ${missed[*]:-none}"
[ "$status" -eq 0 ] && [ ${#missed[@]} -eq 0 ]
