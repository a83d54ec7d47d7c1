#!/usr/bin/env bash
# Four-state reset check
set -uo pipefail
cd "$(dirname "$0")/.."

mode=check
if [ "${1:-}" = "--bad" ]; then
  mode=bad
  shift
fi
case "${1:-}" in
  -*)
    echo "usage: scripts/reset_check.sh [--bad] [FOLDER]"
    exit 2
    ;;
esac
out="${1:-${RESET_CHECK_DIR:-build/reset_check}}"
time_limit="${RESET_CHECK_TIMEOUT:-300}"
start=$SECONDS

fail() {
  echo "reset-check: FAIL: $*"
  exit 1
}

# find the tools
for tool in python3 yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# read the RTL list in its order
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list of design.json"
[ -n "$rtl_files" ] || fail "design.json lists no RTL"
models="tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v"

# Registers without a reset stay unknown in the netlist that yosys writes, and
# Icarus starts them at X. The SRAM and clock gate are elaborated as black
# boxes and simulated with their bench models.
elaborate() {
  local folder="$1"
  shift
  rm -f "$folder/gokyo_clic.v"
  echo "reset-check: elaborating $# RTL files with yosys, log in $folder/yosys.log"
  timeout "$time_limit" yosys -q -l "$folder/yosys.log" -p "read_slang $* $models --top gokyo_clic \
      --blackboxed-module fakeram_256x64 --blackboxed-module ICGx1_ASAP7_75t_R; \
      proc; opt_clean; write_verilog -noattr $folder/gokyo_clic.v" > /dev/null 2>&1 \
    || { tail -n 20 "$folder/yosys.log"; fail "yosys could not elaborate the RTL"; }
  grep -q '^module gokyo_clic(' "$folder/gokyo_clic.v" || fail "no gokyo_clic in $folder/gokyo_clic.v"
}

# compile and run the bench, leaving the verdict in $folder/simulation.log
simulate() {
  local folder="$1"
  rm -f "$folder/reset_check.vvp" "$folder/simulation.log"
  echo "reset-check: compiling with iverilog, log in $folder/iverilog.log"
  iverilog -g2012 -o "$folder/reset_check.vvp" -s reset_check_tb \
      tb/reset_check_tb.sv "$folder/gokyo_clic.v" $models > "$folder/iverilog.log" 2>&1 \
    || { tail -n 20 "$folder/iverilog.log"; fail "iverilog could not compile the bench"; }
  echo "reset-check: simulating, log in $folder/simulation.log"
  timeout "$time_limit" vvp -n "$folder/reset_check.vvp" > "$folder/simulation.log" 2>&1
  simulation_status=$?
  grep '^reset-check:' "$folder/simulation.log"
}

mkdir -p "$out" || fail "cannot create $out"

if [ "$mode" = "check" ]; then
  elaborate "$out" $rtl_files
  simulate "$out"
  seconds=$((SECONDS - start))
  if [ "$simulation_status" -eq 0 ] && grep -q '^RESET CHECK PASS' "$out/simulation.log"; then
    echo "reset-check: PASS: $(grep '^RESET CHECK PASS' "$out/simulation.log" | sed 's/^RESET CHECK PASS: //') ($seconds s)"
    exit 0
  fi
  grep -q '^RESET CHECK FAIL' "$out/simulation.log" || tail -n 10 "$out/simulation.log"
  fail "see $out/simulation.log (simulation exit $simulation_status, $seconds s)"
fi

# Remove the reset value of st_cfg_lost in a copy of the RTL. The flag only
# holds or clears itself outside reset, so it must stay unknown.
bad="$out/bad"
rm -rf "$bad"
mkdir -p "$bad/rtl" || fail "cannot create $bad"
cp rtl/*.sv "$bad/rtl/" || fail "cannot copy the RTL"
sed -i "/^ *st_cfg_lost <= 1'b1;$/d" "$bad/rtl/clic_control.sv"
if cmp -s rtl/clic_control.sv "$bad/rtl/clic_control.sv"; then
  fail "the mutation did not change clic_control.sv"
fi
echo "reset-check: mutated $bad/rtl/clic_control.sv:"
diff rtl/clic_control.sv "$bad/rtl/clic_control.sv" | sed 's/^/  /'

bad_files=""
for file in $rtl_files; do
  bad_files="$bad_files $bad/$file"
done
elaborate "$bad" $bad_files
simulate "$bad"
seconds=$((SECONDS - start))
if [ "$simulation_status" -eq 0 ] || grep -q '^RESET CHECK PASS' "$bad/simulation.log"; then
  echo "reset-check-bad: FAIL: the mutated RTL passed ($seconds s)"
  exit 1
fi
if ! grep -q '^reset-check: st_cfg_lost is unknown' "$bad/simulation.log"; then
  tail -n 10 "$bad/simulation.log"
  echo "reset-check-bad: FAIL: the check failed for another reason ($seconds s)"
  exit 1
fi
echo "reset-check-bad: PASS: the mutated RTL was refused as expected ($seconds s)"
