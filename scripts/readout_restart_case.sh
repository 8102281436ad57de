#!/usr/bin/env bash
# usage: scripts/readout_restart_case.sh [+phase=N] [+ready_high]
set -euo pipefail
cd "$(dirname "$0")/.."

out=${RESTART_DIR:-build/readout_restart}
jobs=${NUM_CORES:-4}
bench=tb/misses/sbp_readout_restart_tb.sv
args=("$@")
[ "${#args[@]}" -gt 0 ] || args=(+phase=13)
label="readout restart ${args[*]}"

fail() {
  echo "FAIL  $label: $1"
  exit "${2:-2}"
}

command -v verilator > /dev/null || fail "verilator not found"
[ -f "$bench" ] || fail "$bench not found"
mapfile -t rtl_files < <(jq -r '.files[]' designs/sbp_top.json)
[ "${#rtl_files[@]}" -gt 0 ] || fail "no RTL files in designs/sbp_top.json"

rm -rf "$out"
mkdir -p "$out"

# build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= --x-assign unique --x-initial unique \
  --build-jobs "$jobs" --Mdir "$out/obj" --top-module sbp_readout_restart_tb -o sim \
  tb/models/*.sv "${rtl_files[@]}" "$bench" > "$out/build.log" 2>&1 \
  || fail "build failed, see $out/build.log"

# run
status=0
timeout 300 "$out/obj/sim" +verilator+seed+1 "${args[@]}" > "$out/run.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "time-out after 300 s, see $out/run.log"
[ "$status" -eq 0 ] || fail "simulation exited with $status, see $out/run.log"

verdict=$(grep -E "^UNIT (PASS|FAIL)" "$out/run.log" | tail -1 || true)
[ -n "$verdict" ] || fail "no verdict in $out/run.log"
if grep -qE "^UNIT FAIL|^check failed|%Error|Assertion failed" "$out/run.log"; then
  fail "${verdict#UNIT FAIL }" 1
fi
echo "pass  $label: ${verdict#UNIT PASS }"
