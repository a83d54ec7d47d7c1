#!/usr/bin/env bash
# Complete sign-off run and the project's own layout checks
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS="${JOBS:-8}"
OUT=build/signoff_full
mkdir -p "$OUT"
passed=0
failed=0

step() {
  local name="$1"
  shift
  local log="$OUT/$name.log"
  local start=$SECONDS
  echo "signoff: $name: running, log in $log"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name: PASS in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "signoff: $name: FAIL in $((SECONDS - start)) s"
  fi
  grep -E '^[a-z-]+: (ok|FAIL|note|PASS)|^SIGNOFF|^(PASS|FAIL|OPEN) ' "$log" | sed 's/^/  | /'
}

# Run the sign-off command on the whole block, both modes and every corner
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, to be committed
step signoff-run signoff run signoff/gokyo_clic.toml -j "$JOBS" ${SIGNOFF_ARGS:-}

# Write the hand-off views from the layout and extraction that the sign-off run read
step handoff make handoff
step handoff-bad-input make handoff-bad

# Run the project's own checks on the final layout
step reset-check make reset-check
step reset-check-bad-input make reset-check-bad
step scan-shift make scan-check
step scan-shift-bad-input make scan-check-bad
step layout make check-layout
step layout-bad-input make check-layout-bad
step clock-slew make check-clock-slew
step clock-slew-bad-input make check-clock-slew-bad
step port-balance make check-port-balance
step port-balance-bad-input make check-port-balance-bad
step capacitance make check-capacitance
step capacitance-bad-input make check-capacitance-bad
step grt-parasitics-bad-input make check-grt-parasitics-bad
step margins make check-margins
step margins-bad-input make check-margins-bad
step hold-count make hold-count
step hold-count-bad-input make hold-count-bad
step targets make check-targets
step targets-bad-input make check-targets-bad
step loop-latency make loop-latency

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
