#!/usr/bin/env bash
# Content-keyed flow stage
set -euo pipefail

# Take NAME BUILD PREVIOUS OUTPUT INPUT... -- COMMAND...
name=$1
build=$2
previous=$3
output=$4
shift 4
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

stamps=$build/stamps
mkdir -p "$stamps"

# Key the stage on the previous stage's key, the settings and the content of every input
key=$(
  {
    if [ "$previous" != "-" ]; then
      cat "$stamps/$previous.key"
    fi
    echo "stage $name"
    echo "${STAGE_SETTINGS:-}"
    for input in "${inputs[@]}"; do
      echo "$input $(sha256sum < "$input")"
    done
  } | sha256sum | cut -c1-16
)

# Skip an unchanged stage
if [ -f "$stamps/$name.key" ] && [ "$(cat "$stamps/$name.key")" = "$key" ] && [ -e "$output" ]; then
  echo "$name: up to date ($key)"
  exit 0
fi

# Run it, keeping the log in the build folder
rm -f "$stamps/$name.key"
log=$build/$name.log
echo "$name: running ($key), log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "$name: FAILED after $(( $(date +%s) - start )) s"
  exit 1
fi
echo "$key" > "$stamps/$name.key"
echo "$name: done in $(( $(date +%s) - start )) s"
