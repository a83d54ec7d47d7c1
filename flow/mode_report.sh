#!/usr/bin/env bash
# Per-mode stage timing
set -euo pipefail

# Take STAGE DATABASE SLOW_PARASITICS FAST_PARASITICS STAGE_LOG OUTPUT_DIR -- ORFS COMMAND...
# A parasitics argument is a SPEF, or 'placement' for the estimate from the layer table. The
# figures go into OUTPUT_DIR/STAGE_modes.json and onto the end of STAGE_LOG ('-' for none).
if [ $# -lt 8 ] || [ "$7" != "--" ]; then
  echo "usage: $0 STAGE DATABASE SLOW_PARASITICS FAST_PARASITICS STAGE_LOG OUTPUT_DIR -- ORFS COMMAND..." >&2
  exit 2
fi
stage=$1
database=$2
declare -A parasitics=([slow]=$3 [fast]=$4)
stage_log=$5
output=$6
shift 7
root=$(cd "$(dirname "$0")/.." && pwd)
jobs=${MODE_REPORT_JOBS:-4}
threads=${MODE_REPORT_THREADS:-2}
work=$output/${stage}_modes
report=$output/${stage}_modes.json

# Remove the figures of an earlier report first, so that none outlives a failed one
rm -rf "$work" "$report"
mkdir -p "$work/liberty"
if [ "$stage_log" != - ] && [ -f "$stage_log" ]; then
  sed -i '/^mode-report: /d' "$stage_log"
fi

# Check the inputs before starting any session
for file in "$database" "${parasitics[slow]}" "${parasitics[fast]}"; do
  if [ "$file" != placement ] && [ ! -s "$file" ]; then
    echo "mode-report: FAIL $stage: $file is missing or empty"
    exit 1
  fi
done

# Ask the flow for each corner's libraries and the layer table
"$@" -s print-SLOW_LIB_FILES print-FAST_LIB_FILES print-LAYER_PARASITICS_FILE > "$work/settings.txt"
setting() { sed -n "s/^$1: //p" "$work/settings.txt"; }
declare -A libraries=([slow]=$(setting SLOW_LIB_FILES) [fast]=$(setting FAST_LIB_FILES))
layer_rc=$(setting LAYER_PARASITICS_FILE)
if [ -z "${libraries[slow]}" ] || [ -z "${libraries[fast]}" ] || [ -z "$layer_rc" ]; then
  echo "mode-report: FAIL $stage: the flow gave no library lists or layer table (see $work/settings.txt)"
  exit 1
fi

# Copy the clock-gate views without the condition on their clock's falling arc. The kit makes
# that arc conditional on ENA or SE, and with scan_en held at 1 OpenSTA then passes no clock
# through the gates, which leaves the gated registers of the shift mode untimed.
for corner in slow fast; do
  list=""
  for library in ${libraries[$corner]}; do
    gates=$(zgrep -c 'cell (ICG' "$library" || true)
    if [ "$gates" = 0 ]; then
      list="$list $library"
      continue
    fi
    copy=$work/liberty/$(basename "${library%.gz}")
    zcat -f "$library" | awk -v count="$copy.count" '
      /^[ \t]*cell \(/ { gate = ($0 ~ /cell \(ICG/) }
      gate && previous ~ /timing_type : combinational_fall;/ && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { removed++; next }
      NF { previous = $0 }
      { print }
      END { print removed + 0 > count }' > "$copy"
    if [ "$(cat "$copy.count")" != "$gates" ]; then
      echo "mode-report: FAIL $stage: $(cat "$copy.count") clock-gate conditions removed from $library, which has $gates gates"
      exit 1
    fi
    list="$list $copy"
  done
  libraries[$corner]=$list
done
echo "mode-report: clock-gate views copied without the falling-arc condition into $work/liberty"

# Time each mode at each corner, one corner to a session
cases=()
for mode in func shift; do
  for corner in slow fast; do
    cases+=("$mode.$corner")
  done
done
running=0
for case in "${cases[@]}"; do
  mode=${case%.*}
  corner=${case#*.}
  if [ "$running" -ge "$jobs" ]; then
    wait -n || true
    running=$((running - 1))
  fi
  echo "mode-report: timing $stage $mode at $corner, log in $work/$case.log"
  {
    status=0
    MODE_STAGE=$stage MODE_SDC=$root/constraints/$mode.sdc MODE_CORNER=$corner MODE_LIBS="${libraries[$corner]}" \
      MODE_DB=$database MODE_PARASITICS=${parasitics[$corner]} MODE_LAYER_RC=$layer_rc MODE_WORK=$work \
      openroad -exit -no_init -threads "$threads" "$root/flow/mode_report.tcl" > "$work/$case.log" 2>&1 || status=$?
    echo "$status" > "$work/$case.status"
  } &
  running=$((running + 1))
done
wait || true

# Collect two figure lines from every session that ended cleanly
failed=0
: > "$work/figures.txt"
for case in "${cases[@]}"; do
  lines=$(grep '^mode-report: stage=' "$work/$case.log" || true)
  if [ "$(cat "$work/$case.status" 2>/dev/null)" != 0 ] \
    || [ "$(grep -c ' check=setup .* worst_ps=' <<< "$lines")" != 1 ] \
    || [ "$(grep -c ' check=hold .* worst_ps=' <<< "$lines")" != 1 ]; then
    echo "mode-report: FAIL $stage ${case/./ at }: no figures, see $work/$case.log"
    grep ' error=' <<< "$lines" || tail -n 5 "$work/$case.log"
    failed=1
    continue
  fi
  echo "$lines" >> "$work/figures.txt"
done
if [ "$failed" = 1 ]; then
  exit 1
fi

# Write the stage's figures as JSON
python3 - "$stage" "$database" "$(sha256sum < "$database" | cut -d' ' -f1)" "$work/figures.txt" \
  "$report" <<'EOF'
import json
import sys

stage, database, digest, figures_path, json_path = sys.argv[1:]
report = {"stage": stage, "database": database, "database_sha256": digest, "parasitics": {}, "figures": {}}
for line in open(figures_path):
    fields = dict(word.split("=", 1) for word in line.split()[1:])
    entry = {key: fields[key] for key in ("endpoint", "startpoint")}
    entry.update({key: float(fields[key]) for key in ("worst_ps", "tns_ps")})
    entry["violations"] = int(fields["violations"])
    report["parasitics"][fields["corner"]] = fields["parasitics"]
    report["figures"].setdefault(fields["mode"], {}).setdefault(fields["corner"], {})[fields["check"]] = entry
with open(json_path, "w") as handle:
    json.dump(report, handle, indent=2)
EOF

# Put the figure lines into the stage's log too
cat "$work/figures.txt"
if [ "$stage_log" != - ]; then
  cat "$work/figures.txt" >> "$stage_log"
  echo "mode-report: figures of $stage in $report" >> "$stage_log"
fi
echo "mode-report: figures of $stage in $report"
