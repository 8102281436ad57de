#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
passed=0
failed=0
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

# the FULL_SCALE flag's mutants, its survivor settled by two proofs
step full_scale_proof scripts/full_scale_proof.sh
step full_scale_mutants scripts/full_scale_mutants.sh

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
