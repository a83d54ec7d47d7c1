#!/usr/bin/env bash
# Block hand-off views
set -uo pipefail
cd "$(dirname "$0")/.."

design=gokyo_clic
out="${HANDOFF_DIR:-build/handoff}"
database="${HANDOFF_DB:-build/flow/results/asap7/gokyo_clic/base/6_final.odb}"
gds="${HANDOFF_GDS:-${database%.odb}.gds}"
signoff_dir="${HANDOFF_SIGNOFF:-build/signoff/gokyo_clic}"
platform="${HANDOFF_PLATFORM:-$out/run/platform.txt}"
sessions="${HANDOFF_SESSIONS:-2}"
timeout="${HANDOFF_TIMEOUT:-1800}"
corners=(SS TT FF)
start=$SECONDS

fail() {
  echo "handoff: FAIL $*"
  exit 1
}

need() {
  [ -s "$1" ] || fail "$2 $1 is missing or empty"
}

mkdir -p "$out/run"
rm -rf "$out"/$design* "$out"/run/*.log "$out"/run/*.status "$out"/run/*.sdc "$out"/run/*.lef "$out"/run/*.lib \
  "$out"/run/*.tsv "$out"/run/*.v "$out"/run/liberty

# Check the inputs
need "$database" "database"
need "$gds" "GDS"
need "$platform" "platform list"
need "$signoff_dir/report.json" "sign-off report"
need constraints/func.sdc "constraints"
need constraints/shift.sdc "constraints"
for corner in "${corners[@]}"; do
  need "$signoff_dir/parasitics/$corner.spef" "sign-off parasitics"
done

# Take the parasitics only from a sign-off run on this database, GDS and constraints
verdict=$(python3 - "$signoff_dir/report.json" "$database" "$gds" constraints/func.sdc constraints/shift.sdc <<'EOF'
import hashlib, json, sys
report = json.load(open(sys.argv[1]))
read = set(report.get("inputs", {}).values())
for path in sys.argv[2:]:
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 24), b""):
            digest.update(chunk)
    digest = digest.hexdigest()
    if digest not in read:
        print(f"{path} (sha256 {digest})")
        sys.exit(1)
print(report.get("verdict", "missing"))
EOF
) || fail "the sign-off run in $signoff_dir did not read $verdict; run make signoff on it first"
echo "handoff: $database, its GDS and constraints as read by the sign-off run in $signoff_dir (verdict $verdict)"

# Find each corner's libraries and the LEFs as the flow names them
files_of() {
  files=""
  local name line file
  for name in "$@"; do
    line=$(grep "^$name: " "$platform") || fail "$platform names no $name"
    files="$files ${line#*: }"
  done
  for file in $files; do
    need "$file" "platform file"
  done
}
declare -A libraries
mkdir -p "$out/run/liberty"
for corner in "${corners[@]}"; do
  case $corner in
    SS) files_of WC_NLDM_LIB_FILES ADDITIONAL_LIBS ;;
    TT) files_of TC_NLDM_LIB_FILES ADDITIONAL_LIBS ;;
    FF) files_of BC_NLDM_LIB_FILES ADDITIONAL_LIBS ;;
  esac

  # Drop the clock gates' when condition from the sequential libraries, as sign-off does
  # OpenSTA passes no clock edge through a gate whose SE is held at 1, as test_mode holds it in
  # shift, and the registers behind it would lose their clock.
  libraries[$corner]=""
  for file in $files; do
    case $(basename "$file") in
      *SEQ*)
        copy="$out/run/liberty/$(basename "${file%.gz}")"
        removed=$(zcat -f "$file" | awk -v copy="$copy" '
          /^[ \t]*[a-z_]+ *\(.*\) *\{/ { group = $1; type = "" }
          /^[ \t]*timing_type :/ { type = $3 }
          group ~ /^timing/ && type ~ /^combinational/ && /^[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";/ { sub(/when : .*/, ""); removed++ }
          { print > copy }
          END { print removed + 0 }')
        [ "$removed" -gt 0 ] || fail "no clock gate when condition found in $file"
        libraries[$corner]+=" $copy"
        ;;
      *) libraries[$corner]+=" $file" ;;
    esac
  done
  echo "${libraries[$corner]}" > "$out/run/libraries_$corner.txt"
  echo "handoff: $corner libraries:$(for file in ${libraries[$corner]}; do printf ' %s' "$(basename "$file")"; done)"
done
files_of TECH_LEF SC_LEF ADDITIONAL_LEFS
lefs="$files"
echo "$lefs" > "$out/run/lefs.txt"

# Copy the GDS as signed off
cp "$gds" "$out/$design.gds" && cmp -s "$gds" "$out/$design.gds" || fail "could not copy $gds"
echo "handoff: gds $out/$design.gds, a copy of $gds"

# Name the commit that the constraints come from
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
git diff --quiet HEAD -- constraints/func.sdc constraints/shift.sdc 2>/dev/null || commit="$commit with changes not yet committed"

# Drop the driving cells for the timing models
# write_timing_model counts the clock port's driving cell into every arc, which the top adds again.
model_sdc="$out/run/func_model.sdc"
grep -v '^[[:space:]]*set_driving_cell' constraints/func.sdc > "$model_sdc"
! grep -q 'set_driving_cell' "$model_sdc" || fail "$model_sdc still sets a driving cell"
removed=$(( $(wc -l < constraints/func.sdc) - $(wc -l < "$model_sdc") ))
echo "handoff: $model_sdc, constraints/func.sdc without its $removed set_driving_cell line(s)"

# Copy the sign-off run's parasitics of each corner
for corner in "${corners[@]}"; do
  spef="$out/${design}_$corner.spef"
  cp "$signoff_dir/parasitics/$corner.spef" "$spef" || fail "could not copy $signoff_dir/parasitics/$corner.spef"
  head -n 5 "$spef" | grep -q "^\*DESIGN \"$design\"" || fail "$spef is not of $design"
  echo "handoff: spef $spef, from $signoff_dir/parasitics/$corner.spef"
done
if [ "$(md5sum "$out"/${design}_*.spef | cut -d' ' -f1 | sort -u | wc -l)" -eq 1 ]; then
  echo "handoff: spef the three corners are equal, because the kit has one set of extraction rules"
fi

# Run one openroad session, on one thread, and report its progress lines
session() {
  local name=$1 script=$2
  shift 2
  local log="$out/run/$name.log"
  local begin=$SECONDS
  local timer=()
  [ -x /usr/bin/time ] && timer=(/usr/bin/time -f "handoff: $name peak memory %M kB")
  echo "handoff: $name running, log in $log"
  env "$@" "${timer[@]}" timeout "$timeout" openroad -exit -no_init -no_splash -threads 1 "$script" > "$log" 2>&1
  local status=$?
  echo "$status" > "$out/run/$name.status"
  grep '^handoff:' "$log"
  if [ "$status" -ne 0 ]; then
    [ "$status" -eq 124 ] && echo "handoff: FAIL $name timed out after $timeout s"
    echo "handoff: FAIL $name ended with status $status after $((SECONDS - begin)) s"
    grep -v '^handoff:' "$log" | tail -n 10 | sed 's/^/  | /'
  else
    echo "handoff: $name done in $((SECONDS - begin)) s"
  fi
}

# Start a session once fewer than the allowed number are running
queue() {
  while [ "$(jobs -rp | wc -l)" -ge "$sessions" ]; do
    wait -n
  done
  session "$@" &
}

# Check that every session ended well
sessions_passed() {
  local name status
  for name in "$@"; do
    status=$(cat "$out/run/$name.status" 2>/dev/null)
    [ "$status" = 0 ] || fail "$name did not finish (status ${status:-none})"
  done
}

common=(HANDOFF_DIR="$out" HANDOFF_DB="$database")

# Write the netlists and the abstract
queue netlist scripts/handoff_netlist.tcl "${common[@]}"
queue lef scripts/handoff_lef.tcl "${common[@]}"
wait
sessions_passed netlist lef

# Write the wrapper that times a model with the block's own ports
{
  awk '/^module / { on = 1 } on && /^ *$/ { exit } on { print }' "$out/$design.v" | sed "s/^module $design /module ${design}_wrapper /"
  echo " $design u_block ("
  awk '/^ *(input|output) / { sub(";", ""); print $NF } /^ *wire / { exit }' "$out/$design.v" | sed 's/.*/    .&(&)/' | paste -sd, | sed 's/,/,\n/g'
  echo " );"
  echo "endmodule"
} > "$out/run/wrapper.v"
ports=$(grep -c '^    \.' "$out/run/wrapper.v")
[ "$ports" -gt 0 ] || fail "the wrapper $out/run/wrapper.v connects no port"
echo "handoff: wrapper $out/run/wrapper.v, $ports port buses and bits"

# Write each corner's timing model and each mode's constraints in sessions of their own
# With several corners loaded, the fast model would get the slow clock-to-output.
for corner in "${corners[@]}"; do
  corner_inputs=("${common[@]}" HANDOFF_CORNER="$corner" HANDOFF_LIBS="${libraries[$corner]}" HANDOFF_LEFS="$lefs")
  queue "liberty_$corner" scripts/handoff_liberty.tcl "${corner_inputs[@]}" HANDOFF_SDC="$model_sdc"
  for mode in func shift; do
    queue "sdc_${mode}_$corner" scripts/handoff_sdc.tcl "${corner_inputs[@]}" HANDOFF_MODE="$mode" HANDOFF_COMMIT="$commit"
  done
done
wait
sessions_passed liberty_SS liberty_TT liberty_FF sdc_func_SS sdc_shift_SS sdc_func_TT sdc_shift_TT sdc_func_FF sdc_shift_FF

# Time the block under the stand-alone constraints alone, and measure its arcs
# The loads are the model's own table points and the constraints' 5 fF.
loads="$(grep -m 1 -o 'index_1("[^"]*")' "$out/run/${design}_SS_raw.lib" | sed 's/index_1("//; s/")//; s/,/ /g') 5"
[ "$(wc -w <<< "$loads")" -gt 2 ] || fail "no load index in $out/run/${design}_SS_raw.lib"
echo "handoff: arc figures at loads of$(printf ' %g' $loads) fF"
for mode in func shift; do
  for corner in "${corners[@]}"; do
    queue "timing_${mode}_$corner" scripts/handoff_timing.tcl "${common[@]}" HANDOFF_CORNER="$corner" HANDOFF_MODE="$mode" \
      HANDOFF_LIBS="${libraries[$corner]}" HANDOFF_LEFS="$lefs" HANDOFF_SDC="$out/${design}_${mode}_$corner.sdc" \
      HANDOFF_SIGNOFF="$signoff_dir" HANDOFF_LOADS="$loads"
  done
done
wait
sessions_passed timing_func_SS timing_shift_SS timing_func_TT timing_shift_TT timing_func_FF timing_shift_FF

# Hold the port slack to the sign-off run's and to the block's own constraints
# Both sides come from OpenSTA on the same netlist, parasitics and libraries, so only the rounding
# of the written delays to 0.001 ps and sign-off's 1 fs print are left.
port_tolerance=0.01
echo "ports $port_tolerance" > "$out/run/tolerances.txt"
for corner in "${corners[@]}"; do
  for mode in func shift; do
    python3 scripts/handoff_ports.py --mode "$mode" --corner "$corner" --tolerance "$port_tolerance" \
      --block "$out/run/ports_${mode}_${corner}_block.tsv" --handoff "$out/run/ports_${mode}_${corner}_handoff.tsv" \
      --signoff "$out/run/signoff_${mode}_$corner.tsv" || exit 1
  done
done

# Measure each model in the wrapper, move its arcs onto the flat figures and measure it again
model_check() {
  local corner=$1 name=$2
  shift 2
  queue "${name}_$corner" scripts/handoff_timing.tcl "${common[@]}" HANDOFF_CORNER="$corner" HANDOFF_MODE=func \
    HANDOFF_LIBS="${libraries[$corner]}" HANDOFF_LEFS="$lefs" HANDOFF_NAME="$name" HANDOFF_SDC="$out/${design}_func_$corner.sdc" \
    HANDOFF_LOADS="$loads" "$@"
}
for corner in "${corners[@]}"; do
  model_check "$corner" written HANDOFF_MODEL="$out/run/${design}_${corner}_raw.lib"
done
wait
sessions_passed written_SS written_TT written_FF
for corner in "${corners[@]}"; do
  python3 scripts/handoff_model.py correct --corner "$corner" --raw "$out/run/${design}_${corner}_raw.lib" \
    --flat "$out/run/figures_flat_$corner.tsv" --model "$out/run/figures_written_$corner.tsv" \
    --output "$out/${design}_$corner.lib" --early-output "$out/${design}_${corner}_early.lib" || exit 1
  model_check "$corner" corrected HANDOFF_MODEL="$out/${design}_$corner.lib" HANDOFF_MODEL_EARLY="$out/${design}_${corner}_early.lib"
done
wait
sessions_passed corrected_SS corrected_TT corrected_FF

# Fail on any arc that is still optimistic against the flat block
# A port load lands between the table's points, since the model's output pin adds its own
# capacitance, and there the model interpolates linearly where the flat delay curves. Setup and
# hold arcs are single values and come out exact.
model_tolerance=0.5
echo "model $model_tolerance" >> "$out/run/tolerances.txt"
for corner in "${corners[@]}"; do
  python3 scripts/handoff_model.py compare --corner "$corner" --tolerance "$model_tolerance" \
    --flat "$out/run/figures_flat_$corner.tsv" --model "$out/run/figures_corrected_$corner.tsv" \
    --raw "$out/run/figures_written_$corner.tsv" || exit 1
done

# Tabulate the power with each SRAM counted once
python3 scripts/handoff_power.py --signoff "$signoff_dir" --limits signoff/gokyo_clic.limits.toml \
  --output "$out/run/power.tsv" || exit 1

# Hold every view to being there and of this block
views=()
check() {
  local file="$out/$1" pattern=$2
  need "$file" "view"
  grep -q -m 1 -e "$pattern" "$file" || fail "view $file has no line matching '$pattern'"
  [[ " ${views[*]} " == *" $1 "* ]] || views+=("$1")
}
cmp -s "$gds" "$out/$design.gds" || fail "view $out/$design.gds differs from $gds"
views+=("$design.gds")
check "$design.lef" "^MACRO $design\$"
check "$design.v" "^module $design "
check "${design}_physical.v" "^module $design "
for corner in "${corners[@]}"; do
  check "${design}_$corner.lib" "cell (\"$design\")"
  check "${design}_$corner.lib" "timing_type : setup_rising"
  check "${design}_$corner.lib" "timing_type : rising_edge"
  check "${design}_$corner.lib" "scripts/handoff_model.py"
  check "${design}_${corner}_early.lib" "early (min) analysis"
  check "${design}_$corner.spef" "^\*DESIGN \"$design\""
  for mode in func shift; do
    check "${design}_${mode}_$corner.sdc" "^create_clock"
    check "${design}_${mode}_$corner.sdc" "^# Written by scripts/handoff_sdc.tcl"
  done
done

for view in "${views[@]}"; do
  printf "handoff: view %-24s %12d bytes\n" "$view" "$(stat -c %s "$out/$view")"
done
echo "handoff: passed, ${#views[@]} views in $out in $((SECONDS - start)) s"
