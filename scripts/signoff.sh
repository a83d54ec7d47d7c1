#!/usr/bin/env bash
# Complete sign-off run and the project's own layout checks
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS="${JOBS:-8}"
OUT=build/signoff_full
rm -rf "$OUT"
mkdir -p "$OUT"

# Run one step into its own log and status file
step() {
  local name="$1"
  shift
  local log="$OUT/$name.log"
  local start=$SECONDS
  echo "signoff: $name: running, log in $log"
  if "$@" > "$log" 2>&1; then
    echo "PASS in $((SECONDS - start)) s" > "$OUT/$name.status"
  else
    echo "FAIL in $((SECONDS - start)) s" > "$OUT/$name.status"
  fi
  echo "signoff: $name: $(cat "$OUT/$name.status")"
}

# Run the checks that read only the flow's layout and netlists beside the sign-off command
# They take one or two threads each, while the sign-off run takes JOBS.
layout_checks=(
  reset-check "make reset-check"
  reset-check-bad-input "make reset-check-bad"
  scan-shift "make scan-check"
  scan-shift-bad-input "make scan-check-bad"
  layout "make check-layout"
  layout-bad-input "make check-layout-bad"
  clock-slew "make check-clock-slew"
  clock-slew-bad-input "make check-clock-slew-bad"
  port-balance "make check-port-balance"
  port-balance-bad-input "make check-port-balance-bad"
  capacitance "make check-capacitance"
  capacitance-bad-input "make check-capacitance-bad"
  grt-parasitics-bad-input "make check-grt-parasitics-bad"
  hold-count "make hold-count"
  hold-count-bad-input "make hold-count-bad"
  loop-latency "make loop-latency"
)
(
  for ((index = 0; index < ${#layout_checks[@]}; index += 2)); do
    # shellcheck disable=SC2086
    step "${layout_checks[index]}" ${layout_checks[index + 1]}
  done
) &
layout_lane=$!

# Run the sign-off command on the whole block, both modes and every corner
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, to be committed
step signoff-run signoff run signoff/gokyo_clic.toml -j "$JOBS" ${SIGNOFF_ARGS:-}

# Write the hand-off views from the layout and extraction that the sign-off run read
step handoff make handoff
step handoff-bad-input make handoff-bad

# Check the margins and targets against the sign-off run's figures
step margins make check-margins
step margins-bad-input make check-margins-bad
step targets make check-targets
step targets-bad-input make check-targets-bad
wait "$layout_lane"

# Report every step in a fixed order
passed=0
failed=0
order=(signoff-run handoff handoff-bad-input)
for ((index = 0; index < ${#layout_checks[@]}; index += 2)); do order+=("${layout_checks[index]}"); done
order+=(margins margins-bad-input targets targets-bad-input)
for name in "${order[@]}"; do
  status=$(cat "$OUT/$name.status" 2>/dev/null || echo "FAIL, no status written")
  echo "signoff: $name: $status"
  case $status in
    PASS*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
  grep -E '^[a-z-]+: (ok|FAIL|note|PASS)|^SIGNOFF|^(PASS|FAIL|OPEN) ' "$OUT/$name.log" 2>/dev/null | sed 's/^/  | /'
done

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
