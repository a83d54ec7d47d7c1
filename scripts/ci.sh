#!/usr/bin/env bash
# CI steps for Gokyo-CLIC
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS="${JOBS:-6}"
CI_OUT=build/ci
PLACED=build/flow/results/asap7/gokyo_clic/ci/3_place.odb
mkdir -p "$CI_OUT"
passed=0
failed=0

# Share the threads between two steps at a time
HALF_JOBS=$(( JOBS / 2 > 0 ? JOBS / 2 : 1 ))

declare -A step_pid step_start

# Start a step in the background, logging to its own file
begin() {
  local name="$1"
  shift
  echo "ci: $name: running, log in $CI_OUT/$name.log"
  step_start[$name]=$SECONDS
  "$@" > "$CI_OUT/$name.log" 2>&1 &
  step_pid[$name]=$!
}

# Wait for a step and report it
finish() {
  local name="$1"
  local status=0
  wait "${step_pid[$name]}" || status=$?
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name: PASS in $((SECONDS - step_start[$name])) s"
  else
    failed=$((failed + 1))
    echo "ci: $name: FAIL in $((SECONDS - step_start[$name])) s"
    tail -n 30 "$CI_OUT/$name.log" | sed 's/^/  | /'
  fi
}

step() {
  begin "$@"
  finish "$1"
}

cases_current() {
  python3 model/gen_cases.py || return 1
  git diff --exit-code --stat -- tests/cases
}

signoff_function() {
  signoff run signoff/gokyo_clic.toml --only lock,design,bench,mutants,coverage --out "$CI_OUT/signoff" -j "$HALF_JOBS" \
    | tee "$CI_OUT/signoff.txt"
  grep -Eq '^SIGNOFF (PASS|PARTIAL)' "$CI_OUT/signoff.txt"
}

signoff_early() {
  [ -f "$PLACED" ] || { echo "no placed database $PLACED"; return 1; }
  signoff run signoff/gokyo_clic.toml --early "$PLACED" --out "$CI_OUT/early" -j "$HALF_JOBS" \
    | tee "$CI_OUT/early.txt"
  grep -Eq '^SIGNOFF (PASS|PARTIAL)' "$CI_OUT/early.txt"
}

# Run the flow to global placement beside the function steps
begin flow make ci-place NUM_CORES="$HALF_JOBS"

step model python3 model/check_model.py
step cases cases_current
step signoff-function signoff_function
step reset-check make reset-check
step reset-check-bad-input make reset-check-bad
step lanes32 make lanes32 LANES32_JOBS="$HALF_JOBS"

finish flow
grep -E '^[a-z_]+: (done in|up to date|FAILED)' "$CI_OUT/flow.log" | sed 's/^/  | /'

# Check the placed design, with the early sign-off beside the placement checks, which run one
# OpenROAD a constraint file at one thread each
begin check-place make check-place PLACED_DB="$PLACED" NUM_CORES=1
step signoff-early signoff_early
step floorplan make check-floorplan PLACED_DB="$PLACED" NUM_CORES=1
step floorplan-bad-input make check-floorplan-bad PLACED_DB="$PLACED" NUM_CORES=1
finish check-place

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
