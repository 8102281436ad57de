#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
passed=0
failed=0
# build/ grows to about 2 GB (the mutant scripts delete each compiled bench
# once it has a verdict); a full disk shows as failed steps, so the space is
# printed first
echo "ci: $(df -Ph . | awk 'NR == 2 {print $4}') free on the disk of $(pwd)"
failures=()

step() {
  local name=$1
  local start=$SECONDS
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "-- $name: failed in $((SECONDS - start)) s"
  fi
}

# the delivered design: the frozen sources with eco/'s patches applied to a
# copy, which every function check below reads
step eco_trees make --no-print-directory eco-trees
export SBP_TREE=build/eco/delivered

# reference model and generated cases
step model python3 "$SBP_TREE/model/sbp_model.py" --self-test
step cases python3 "$SBP_TREE/model/gen_cases.py" --check

# unit benches and the four-state run of the top bench
step units scripts/unit_benches.sh
step four_state scripts/sim_four_state.sh

# readout restart with the last beat at every scheduler phase, at the ports
step readout_sweep scripts/readout_sweep.sh

# the FIFO read-pointer synchronizer's reset value changes no output
step rd_sync_equiv scripts/rd_sync_equiv.sh
# the window's pending bit's reset value changes no output of the partition
step window_reset_equiv scripts/window_reset_equiv.sh

# the late changes' proofs and mutants, side by side: the FULL_SCALE flag's
# mutants, which run scripts/full_scale_proof.sh on their survivor and fail
# with it, and the readout restart's progress proof, which must fail on
# release 1.2, with the fix's mutants. Each takes up to four threads and
# keeps its own log
late=build/ci_late
mkdir -p "$late"
late_steps=(full_scale_mutants readout_proof readout_mutants)
for name in "${late_steps[@]}"; do
  (
    start=$SECONDS
    status=0
    "scripts/$name.sh" > "$late/$name.log" 2>&1 || status=$?
    echo "$status $((SECONDS - start))" > "$late/$name.status"
  ) &
done
wait
for name in "${late_steps[@]}"; do
  echo "== $name: scripts/$name.sh"
  cat "$late/$name.log"
  read -r status seconds < "$late/$name.status" || { status=2; seconds=0; }
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "-- $name: passed in $seconds s, beside the others"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "-- $name: failed with $status in $seconds s, beside the others"
  fi
done

# testbench on the RTL, with coverage (from RTL freeze on) and mutants
step bench signoff run signoff/sbp_top.toml --only lock,design,bench,coverage,mutants -j 8
step part_coverage signoff run signoff/sbp_part.toml --only coverage -j 8 --out build/signoff/ci_part_coverage

# partition through global placement, floorplan check, early sign-off of both levels
step flow make ci

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
