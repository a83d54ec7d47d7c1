#!/usr/bin/env bash
# CI steps for Gokyo-CLIC
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS="${JOBS:-8}"
CI_OUT=build/ci
PLACED=build/flow/results/asap7/gokyo_clic/base/3_place.odb
mkdir -p "$CI_OUT"
passed=0
failed=0

step() {
  local name="$1"
  shift
  local log="$CI_OUT/$name.log"
  local start=$SECONDS
  echo "ci: $name: running, log in $log"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: PASS in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "ci: $name: FAIL in $((SECONDS - start)) s"
    tail -n 30 "$log" | sed 's/^/  | /'
  fi
}


cases_current() {
  python3 model/gen_cases.py || return 1
  git diff --exit-code --stat -- tests/cases
}

signoff_function() {
  signoff run signoff/gokyo_clic.toml --only lock,design,bench,mutants,coverage --out "$CI_OUT/signoff" -j "$FUNCTION_JOBS" \
    | tee "$CI_OUT/signoff.txt"
  grep -Eq '^SIGNOFF (PASS|PARTIAL)' "$CI_OUT/signoff.txt"
}

signoff_early() {
  [ -f "$PLACED" ] || { echo "no placed database $PLACED"; return 1; }
  signoff run signoff/gokyo_clic.toml --early "$PLACED" --out "$CI_OUT/early" -j "$JOBS" \
    | tee "$CI_OUT/early.txt"
  grep -Eq '^SIGNOFF (PASS|PARTIAL)' "$CI_OUT/early.txt"
}

# The flow to placement runs beside the function steps, which leave it most of the cores
PLACE_LOG="$CI_OUT/place-flow.log"
place_start=$SECONDS
echo "ci: place: started beside the function steps, log in $PLACE_LOG"
make place NUM_CORES="$JOBS" > "$PLACE_LOG" 2>&1 &
place_pid=$!

step model python3 model/check_model.py
step cases cases_current
FUNCTION_JOBS=$(( JOBS / 2 > 0 ? JOBS / 2 : 1 ))
step signoff-function signoff_function
step reset-check make reset-check
step reset-check-bad-input make reset-check-bad
wait_place() {
  wait "$place_pid"
  local status=$?
  cat "$PLACE_LOG"
  echo "place finished $((SECONDS - place_start)) s after it started"
  return $status
}
step place wait_place
step check-place make check-place NUM_CORES="$JOBS"
step signoff-early signoff_early
step floorplan make check-floorplan
step floorplan-bad-input make check-floorplan-bad

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
