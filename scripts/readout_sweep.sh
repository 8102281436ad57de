#!/usr/bin/env bash
# usage: scripts/readout_sweep.sh [TREE]
set -uo pipefail
cd "$(dirname "$0")/.."

out=${SWEEP_DIR:-build/readout_sweep}
jobs=${NUM_CORES:-4}
case_seconds=${SWEEP_CASE_SECONDS:-120}
bench=tests/readout/sbp_readout_sweep_tb.sv
started=$SECONDS

error() {
  echo "readout_sweep: ERROR $1"
  exit 2
}

for tool in verilator jq timeout xargs; do
  command -v "$tool" > /dev/null || error "$tool not found"
done
[ -f "$bench" ] || error "$bench not found"
# the delivered design unless a tree is named
tree_name=${1:-${SBP_TREE:-build/eco/delivered}}
tree=$(cd "$tree_name" 2> /dev/null && pwd) || error "no folder $tree_name"
design=$tree/designs/sbp_top.json
[ -f "$design" ] || error "$design not found"
mapfile -t rtl_files < <(jq -r '.files[]' "$design" 2> /dev/null)
[ "${#rtl_files[@]}" -gt 0 ] || error "no RTL files in $design"
for file in "${rtl_files[@]}"; do
  [ -f "$tree/$file" ] || error "$tree/$file not found"
done
models=("$tree"/tb/models/*.sv)
[ -f "${models[0]}" ] || error "no models in $tree/tb/models"

rm -rf "$out"
mkdir -p "$out/logs"
out=$(cd "$out" && pwd)

# build
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= --x-assign unique --x-initial unique \
  --build-jobs "$jobs" --Mdir "$out/obj" --top-module sbp_readout_sweep_tb -o sim \
  "${models[@]}" "${rtl_files[@]/#/$tree/}" "$bench" > "$out/build.log" 2>&1 \
  || error "build failed, see $out/build.log"

# cases: CHAIN_ENABLE 0, chain 0 alone and all chains
cases=()
for chains in 0 1 f; do
  for mode in 0 1; do
    for variant in restart stop_during stop_beat stop_next; do
      for phase in $(seq 0 15); do
        cases+=("$chains $mode $variant $phase")
      done
    done
  done
done

# run, one simulation a job
run_case() {
  local label="chains_$1.mode_$2.$3.phase_$4"
  local status=0
  timeout "$case_seconds" "$out/obj/sim" +verilator+seed+1 +chains="$1" +mode="$2" +variant="$3" +phase="$4" \
    > "$out/logs/$label.log" 2>&1 || status=$?
  echo "$status" > "$out/logs/$label.status"
}
export -f run_case
export out case_seconds
printf '%s\n' "${cases[@]}" | xargs -P "$jobs" -L 1 bash -c 'run_case "$@"' _

# verdicts
failed=0
errors=0
for entry in "${cases[@]}"; do
  read -r chains mode variant phase <<< "$entry"
  label="chains_$chains.mode_$mode.$variant.phase_$phase"
  name="chains 0x$chains mode $mode $variant phase $phase"
  log=$out/logs/$label.log
  status=$(cat "$out/logs/$label.status" 2> /dev/null || echo none)
  verdict=$(grep -E "^SWEEP (PASS|FAIL|ERROR) " "$log" 2> /dev/null | tail -1)
  if [ "$status" = 124 ]; then
    echo "ERROR $name: time-out after $case_seconds s"
    errors=$((errors + 1))
  elif grep -qE "%Error|Assertion failed" "$log"; then
    echo "FAIL  $name: $(grep -m1 -E "%Error|Assertion failed" "$log")"
    failed=$((failed + 1))
  elif [ -z "$verdict" ] || [ "$status" != 0 ]; then
    echo "ERROR $name: no verdict (exit status $status), see $log"
    errors=$((errors + 1))
  elif [[ $verdict == "SWEEP PASS "* ]]; then
    echo "pass  ${verdict#SWEEP PASS }"
  elif [[ $verdict == "SWEEP FAIL "* ]]; then
    echo "FAIL  ${verdict#SWEEP FAIL }"
    failed=$((failed + 1))
  else
    echo "ERROR ${verdict#SWEEP ERROR }"
    errors=$((errors + 1))
  fi
done

echo "readout_sweep: $failed of ${#cases[@]} cases failed, $errors could not run, on $tree in $((SECONDS - started)) s"
[ "$errors" -eq 0 ] || exit 2
[ "$failed" -eq 0 ] || exit 1
exit 0
