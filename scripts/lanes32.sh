#!/usr/bin/env bash
# Bench runs at LANES 32
set -euo pipefail
cd "$(dirname "$0")/.."

BUILD="${1:-build/lanes32}"
LANES=32
JOBS="${JOBS:-4}"

# Runs of tb/runs.txt to repeat, by test name
TESTS=(search)

say() {
  echo "lanes32: $*"
}

fail() {
  echo "lanes32: FAIL $*"
  exit 1
}

trap 'fail "command failed on line $LINENO"' ERR

# Check the tools and the inputs
for tool in verilator python3; do
  command -v "$tool" >/dev/null 2>&1 || fail "missing tool $tool"
done
for file in design.json tb/runs.txt model/gen_cases.py; do
  [ -f "$file" ] || fail "missing $file"
done
start=$SECONDS

# Copy the RTL and set LANES in the copy
rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
top=$(python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
rm -rf "$BUILD"
mkdir -p "$BUILD/rtl" "$BUILD/tests/cases"
for file in $rtl_files; do
  cp "$file" "$BUILD/rtl/"
done
sed -i -E "s/^(\s*parameter int LANES = )[0-9]+/\1$LANES/" "$BUILD/rtl/gokyo_clic.sv"
grep -Eq "^\s*parameter int LANES = $LANES\b" "$BUILD/rtl/gokyo_clic.sv" \
  || fail "no LANES parameter set in $BUILD/rtl/gokyo_clic.sv"
say "RTL copied to $BUILD/rtl with LANES $LANES"

# Write the cases for LANES 32
say "writing the cases ${TESTS[*]} for LANES $LANES"
python3 model/gen_cases.py --lanes "$LANES" --only "${TESTS[@]}" --out "$BUILD/tests/cases" > "$BUILD/cases.log" 2>&1 \
  || { tail -n 20 "$BUILD/cases.log"; fail "the cases were not written"; }
grep '^  ' "$BUILD/cases.log" | sed 's/^ */lanes32:   /' || true

# Build the testbench on the copy
say "building the testbench with Verilator, $JOBS jobs"
copied=""
for file in $rtl_files; do
  copied="$copied $BUILD/rtl/$(basename "$file")"
done
# shellcheck disable=SC2086
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert -j "$JOBS" -O2 --top-module "$top" \
  --Mdir "$BUILD/obj" $copied $bench_files > "$BUILD/build.log" 2>&1 \
  || { tail -n 30 "$BUILD/build.log"; fail "the testbench did not build"; }
[ -x "$BUILD/obj/V$top" ] || fail "no simulator $BUILD/obj/V$top"
say "built in $((SECONDS - start)) s"

# Run the chosen runs with their plusargs
failed=0
runs=0
while read -r line; do
  read -r -a plusargs <<< "$line"
  test_name="${plusargs[0]#+test=}"
  [[ " ${TESTS[*]} " == *" $test_name "* ]] || continue
  runs=$((runs + 1))
  log="$BUILD/run$runs.$test_name.log"
  run_start=$SECONDS
  status=0
  (cd "$BUILD" && "obj/V$top" "${plusargs[@]}" +period_ns=1.0) > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
    say "PASS $line ($((SECONDS - run_start)) s)"
  else
    say "FAIL $line ($((SECONDS - run_start)) s, exit status $status)"
    grep -E 'ERROR|Error|BENCH' "$log" | head -n 10 | sed 's/^/lanes32:   /' || true
    failed=$((failed + 1))
  fi
done < <(grep '^+test=' tb/runs.txt)

[ "$runs" -ge "${#TESTS[@]}" ] || fail "only $runs runs of ${TESTS[*]} found in tb/runs.txt"
say "$((runs - failed)) passed, $failed failed in $((SECONDS - start)) s"
if [ "$failed" -ne 0 ]; then
  exit 1
fi
