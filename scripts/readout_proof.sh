#!/usr/bin/env bash
# usage: SBP_BASE_TREE=DIR SBP_TREE=DIR scripts/readout_proof.sh
# Each tree is a folder with rtl/, tb/models/ and designs/, relative to the
# repository root (defaults build/eco/full_scale and build/eco/delivered,
# written by make eco-trees). The progress proof must fail on the base tree
# (release 1.2) and pass on SBP_TREE.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${READOUT_PROOF_DIR:-build/readout_proof}
base_tree=${SBP_BASE_TREE:-build/eco/full_scale}
tree=${SBP_TREE:-build/eco/delivered}

for tool in yosys yosys-config yosys-abc sby z3 python3; do
  command -v "$tool" > /dev/null || { echo "readout_proof: ERROR $tool not found"; exit 2; }
done
for folder in "$base_tree" "$tree"; do
  [ -d "$folder/rtl" ] && [ -d "$folder/tb/models" ] && [ -d "$folder/designs" ] \
    || { echo "readout_proof: ERROR $folder does not hold rtl/, tb/models/ and designs/"; exit 2; }
done

rm -rf "$out"
mkdir -p "$out"

# both trees at once, each on two threads at most (the proof's base case and
# induction step)
started=$(date +%s)
python3 scripts/readout_check.py "$base_tree" "$out/base" > "$out/base.log" 2>&1 &
base_pid=$!
python3 scripts/readout_check.py "$tree" "$out/fixed" > "$out/fixed.log" 2>&1 &
fixed_pid=$!
wait "$base_pid" || true
wait "$fixed_pid" || true
elapsed=$(($(date +%s) - started))

echo "base tree ($base_tree), must fail:"
sed 's/^/  /' "$out/base.log"
echo "tree ($tree), must pass:"
sed 's/^/  /' "$out/fixed.log"
if [ -f "$out/base/restart_trace.txt" ]; then
  echo "counterexample on the base tree ($out/base/readout_progress_restart/engine_0/trace.vcd):"
  sed 's/^/  /' "$out/base/restart_trace.txt"
fi

# verdicts
# The base tree fails only with a counterexample from reset that breaks a
# property assertion (not a lemma), and its proof must not pass. The tree
# passes only by k-induction, with the replay of a first report and both
# bounded checks clean.
status=0
python3 - "$out" <<'PYTHON' || status=$?
import json, pathlib, sys

out = pathlib.Path(sys.argv[1])
prop = {"report_deadline", "beats_due", "header_taken", "last_beat", "single_header"}
failures = []


def results(name):
    path = out / name / "results.json"
    return json.loads(path.read_text()) if path.is_file() else {}


base = results("base")
restart = base.get("restart", {})
if not (restart.get("result") == "fail" and restart["detail"].split()[0] in prop):
    failures.append("the base tree is not seen to fail a property assertion from reset")
if "held on: report_deadline fails" not in restart.get("detail", ""):
    failures.append("the base tree's counterexample does not go on to break report_deadline")
if base.get("proof", {}).get("result") not in ("undecided", "fail"):
    failures.append("the proof does not fail on the base tree")

fixed = results("fixed")
for part in ("proof", "replay", "restart", "reset"):
    if fixed.get(part, {}).get("result") != "pass":
        failures.append(f"{part} does not pass on the tree")

for failure in failures:
    print(f"readout_proof: {failure}")
sys.exit(1 if failures else 0)
PYTHON
echo "$elapsed s in all"
if [ "$status" -ne 0 ]; then
  echo "readout_proof: FAIL"
  exit 1
fi
echo "readout_proof: PASS, the report after a header ends with its 4,096th data beat by report cycle 16,435"
