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
rm -f "$out"/$design* "$out"/run/*.log "$out"/run/*.status "$out"/run/*.sdc "$out"/run/*.lef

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
for corner in "${corners[@]}"; do
  case $corner in
    SS) files_of WC_NLDM_LIB_FILES ADDITIONAL_LIBS ;;
    TT) files_of TC_NLDM_LIB_FILES ADDITIONAL_LIBS ;;
    FF) files_of BC_NLDM_LIB_FILES ADDITIONAL_LIBS ;;
  esac
  libraries[$corner]="$files"
  echo "handoff: $corner libraries:$(for file in $files; do printf ' %s' "$(basename "$file")"; done)"
done
files_of TECH_LEF SC_LEF ADDITIONAL_LEFS
lefs="$files"

# Copy the GDS as signed off
cp "$gds" "$out/$design.gds" && cmp -s "$gds" "$out/$design.gds" || fail "could not copy $gds"
echo "handoff: gds $out/$design.gds, a copy of $gds"

# Copy each mode's constraints as the block's boundary constraints
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
for mode in func shift; do
  state=""
  git diff --quiet HEAD -- "constraints/$mode.sdc" 2>/dev/null || state=", with changes not yet committed"
  {
    echo "# $design boundary constraints, $mode mode: a copy of constraints/$mode.sdc at commit $commit$state"
    cat "constraints/$mode.sdc"
  } > "$out/${design}_$mode.sdc"
  echo "handoff: sdc $out/${design}_$mode.sdc, a copy of constraints/$mode.sdc at $commit$state"
done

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

# Write each corner's timing model in a session of its own
# With several corners loaded, the fast model would get the slow clock-to-output.
for corner in "${corners[@]}"; do
  queue "liberty_$corner" scripts/handoff_liberty.tcl "${common[@]}" HANDOFF_CORNER="$corner" \
    HANDOFF_LIBS="${libraries[$corner]}" HANDOFF_LEFS="$lefs" HANDOFF_SDC="$model_sdc"
done
wait
sessions_passed liberty_SS liberty_TT liberty_FF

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
  check "${design}_$corner.spef" "^\*DESIGN \"$design\""
done
check "${design}_func.sdc" "^create_clock"
check "${design}_shift.sdc" "^create_clock"

for view in "${views[@]}"; do
  printf "handoff: view %-24s %12d bytes\n" "$view" "$(stat -c %s "$out/$view")"
done
echo "handoff: passed, ${#views[@]} views in $out in $((SECONDS - start)) s"
