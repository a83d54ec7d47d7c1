#!/usr/bin/env bash
# Hand-off checks on bad inputs
set -uo pipefail
cd "$(dirname "$0")/.."

design=gokyo_clic
views="${HANDOFF_DIR:-build/handoff}"
signoff_dir="${HANDOFF_SIGNOFF:-build/signoff/gokyo_clic}"
cases=tests/cases/handoff
out="$views/bad"
corner=SS
timeout="${HANDOFF_TIMEOUT:-1800}"

fail() {
  echo "handoff-bad: FAIL $*"
  exit 1
}

for file in "$design.v" "${design}_$corner.spef" "${design}_$corner.lib" "${design}_${corner}_early.lib" \
  "${design}_func_$corner.sdc" "${design}_shift_$corner.sdc" run/wrapper.v run/ports_shift_${corner}_block.tsv \
  "run/measure_func_$corner.sdc" "run/figures_flat_$corner.tsv" "run/libraries_$corner.txt" run/lefs.txt run/tolerances.txt; do
  [ -s "$views/$file" ] || fail "$views/$file is missing; run make handoff first"
done
rm -rf "$out" && mkdir -p "$out/run"
for file in "$design.v" "$design.lef" "${design}_$corner.spef" run/wrapper.v "run/measure_func_$corner.sdc"; do
  ln -s "$(realpath "$views/$file")" "$out/$file"
done
libraries=$(cat "$views/run/libraries_$corner.txt")
port_tolerance=$(awk '$1 == "ports" { print $2 }' "$views/run/tolerances.txt")
model_tolerance=$(awk '$1 == "model" { print $2 }' "$views/run/tolerances.txt")
[ -n "$port_tolerance" ] && [ -n "$model_tolerance" ] || fail "$views/run/tolerances.txt gives no tolerances"
lefs=$(cat "$views/run/lefs.txt")

# Run one case and require a failure with the expected message
expect() {
  local name=$1 pattern=$2
  shift 2
  local log="$out/$name.log"
  echo "handoff-bad: $name running"
  "$@" > "$log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ]; then
    fail "$name passed"
  fi
  grep -q -e "$pattern" "$log" || { tail -n 5 "$log"; fail "$name failed for another reason (status $status)"; }
  echo "handoff-bad: $name refused: $(grep -m 1 -e "$pattern" "$log")"
}

timing() {
  env HANDOFF_DIR="$out" HANDOFF_CORNER=$corner HANDOFF_LIBS="$libraries" HANDOFF_LEFS="$lefs" HANDOFF_SIGNOFF="$signoff_dir" \
    HANDOFF_LOADS="$(cut -f4 "$views/run/figures_flat_$corner.tsv" | grep -v '^-$' | sort -un | paste -sd' ')" "$@" \
    timeout "$timeout" openroad -exit -no_init -no_splash -threads 1 scripts/handoff_timing.tcl
}

# Give the block's own constraints, which source the sign-off command's SDC procedures, as hand-off constraints
expect sourced_sdc "is not stand-alone" timing HANDOFF_MODE=func HANDOFF_SDC=constraints/func.sdc

# Remove the reference inputs' -max delay from the shift constraints
sed -f "$cases/sdc_without_reference_max.sed" "$views/${design}_shift_$corner.sdc" > "$out/${design}_shift_$corner.sdc"
cmp -s "$views/${design}_shift_$corner.sdc" "$out/${design}_shift_$corner.sdc" && fail "the case left the shift constraints unchanged"
port_check() {
  timing HANDOFF_MODE=shift HANDOFF_SDC="$out/${design}_shift_$corner.sdc" || return 1
  python3 scripts/handoff_ports.py --mode shift --corner $corner --tolerance "$port_tolerance" \
    --block "$views/run/ports_shift_${corner}_block.tsv" --handoff "$out/run/ports_shift_${corner}_handoff.tsv" \
    --signoff "$out/run/signoff_shift_$corner.tsv"
}
expect sdc_without_reference_max "handoff: FAIL ports" port_check

# Make one setup arc of the corrected model 5 ps optimistic
awk -f "$cases/model_optimistic_setup.awk" "$views/${design}_$corner.lib" > "$out/${design}_$corner.lib" \
  || fail "the case found no arc to change in $views/${design}_$corner.lib"
model_check() {
  timing HANDOFF_MODE=func HANDOFF_SDC="$views/${design}_func_$corner.sdc" HANDOFF_MODEL="$out/${design}_$corner.lib" \
    HANDOFF_MODEL_EARLY="$views/${design}_${corner}_early.lib" HANDOFF_NAME=optimistic || return 1
  python3 scripts/handoff_model.py compare --corner $corner --tolerance "$model_tolerance" \
    --flat "$views/run/figures_flat_$corner.tsv" --model "$out/run/figures_optimistic_$corner.tsv"
}
expect model_optimistic_setup "optimistic beyond" model_check

# Drop one SRAM from the sign-off run's power report
mkdir -p "$out/signoff/power"
ln -s "$(realpath "$signoff_dir/report.json")" "$out/signoff/report.json"
ln -s "$(realpath "$signoff_dir/ir")" "$out/signoff/ir"
sed -f "$cases/power_sram_dropped.sed" "$signoff_dir/power/instances.tsv" > "$out/signoff/power/instances.tsv"
expect power_sram_dropped "handoff: FAIL power" python3 scripts/handoff_power.py --signoff "$out/signoff" \
  --limits signoff/gokyo_clic.limits.toml --output "$out/power.tsv"

echo "handoff-bad: passed, every bad input refused"
