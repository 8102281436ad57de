#!/usr/bin/env bash
# usage: scripts/sim_four_state.sh [case folder] [rtl folder]
set -euo pipefail
cd "$(dirname "$0")/.."

# the delivered design, written by make eco-trees
tree=${SBP_TREE:-build/eco/delivered}
case_dir=${1:-$tree/tests/cases/workload}
rtl_dir=${2:-$tree/rtl}
out=${SIM_DIR:-build/sim_four_state}
mkdir -p "$out"
rm -f "$out/sbp_tb.vvp" "$out/compile.log" "$out/run.log"

fail() {
  echo "FAIL  four-state run of $case_dir: $1"
  exit 1
}

# icarus 13
version=$(iverilog -V 2>/dev/null | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' || true)
[ -n "$version" ] || fail "iverilog not found"
[ "$version" -ge 13 ] || fail "Icarus Verilog $version found, 13 is needed"
[ -f "$case_dir/phases.hex" ] || fail "no case in $case_dir"

# compile
mapfile -t rtl_files < <(jq -r '.files[]' "$tree/designs/sbp_top.json" | sed "s#^rtl/#$rtl_dir/#")
[ "${#rtl_files[@]}" -gt 0 ] || fail "no RTL files in $tree/designs/sbp_top.json"
iverilog -g2012 -gsupported-assertions -s sbp_tb -o "$out/sbp_tb.vvp" \
  "$tree"/tb/models/*.sv "${rtl_files[@]}" "$tree/tb/sbp_tb.sv" > "$out/compile.log" 2>&1 \
  || { grep -v "^.*: sorry: constant selects" "$out/compile.log" | tail -20; fail "compile failed, see $out/compile.log"; }

# run
status=0
timeout 170 vvp -n "$out/sbp_tb.vvp" +test=four_state +case="$case_dir" > "$out/run.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "time-out after 170 s"
[ "$status" -eq 0 ] || fail "vvp exited with $status"

grep -E "^BENCH FAIL|^ERROR|^FATAL" "$out/run.log" | head -20 || true
last=$(grep -E "^BENCH (PASS|FAIL)" "$out/run.log" | tail -1 || true)
if grep -q "unknown control output" "$out/run.log"; then
  fail "a control output is unknown after reset, see $out/run.log"
fi
if grep -qE "^BENCH FAIL|^ERROR|^FATAL" "$out/run.log" || [ "$last" != "BENCH PASS" ]; then
  fail "the run did not end in BENCH PASS, see $out/run.log"
fi
echo "pass  four-state run of $case_dir: $(grep -E '^four_state:' "$out/run.log" | tail -1)"
