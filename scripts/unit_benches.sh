#!/usr/bin/env bash
# usage: scripts/unit_benches.sh [TREE/tb/unit/NAME.sv ...]
set -euo pipefail
cd "$(dirname "$0")/.."

out=${UNIT_DIR:-build/unit_benches}
jobs=${NUM_CORES:-4}
# the delivered design, written by make eco-trees
tree=${SBP_TREE:-build/eco/delivered}
[ -f "$tree/sbp_top.json" ] || { echo "FAIL  no design in $tree (make eco-trees)"; exit 1; }
mkdir -p "$out"

if [ "$#" -gt 0 ]; then
  benches=("$@")
else
  benches=("$tree"/tb/unit/*.sv)
fi
[ -e "${benches[0]}" ] || { echo "FAIL  no unit benches found"; exit 1; }

mapfile -t rtl_files < <(jq -r '.files[]' "$tree/sbp_top.json")
[ "${#rtl_files[@]}" -gt 0 ] || { echo "FAIL  no RTL files in $tree/sbp_top.json"; exit 1; }

failures=0

run_one() {
  local name=$1 log=$2
  shift 2
  local status=0
  timeout 300 "$@" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && grep -q "^UNIT PASS" "$log" \
     && ! grep -qE "UNIT FAIL|^%Error|Assertion failed|^\[[0-9]+\] %Error" "$log"; then
    echo "pass  $name"
  else
    echo "FAIL  $name (exit $status): $(grep -m1 -E "UNIT FAIL|%Error|Assertion failed" "$log" || echo "no UNIT PASS")"
    failures=$((failures + 1))
  fi
}

for bench in "${benches[@]}"; do
  top=$(basename "$bench" .sv)

  # the spine bench covers every lane count
  variants=("")
  if grep -q "parameter int LANES" "$bench"; then
    variants=("-GLANES=1" "-GLANES=2" "-GLANES=3")
  fi

  for variant in "${variants[@]}"; do
    name=$top${variant:+ ${variant#-G}}
    dir=$out/$top${variant:+_${variant#-GLANES=}}
    rm -rf "$dir"
    mkdir -p "$dir"

    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
         --build-jobs "$jobs" --Mdir "$dir/obj" --top-module "$top" -o sim $variant \
         "$tree"/tb/models/*.sv "${rtl_files[@]}" "$bench" > "$dir/build.log" 2>&1; then
      echo "FAIL  $name: build failed, see $dir/build.log"
      grep -m5 "%Error" "$dir/build.log" || true
      failures=$((failures + 1))
      continue
    fi

    if grep -q 'plusargs("seed=' "$bench"; then
      for seed in 1 2 3; do
        run_one "$name seed $seed" "$dir/seed$seed.log" "$dir/obj/sim" "+seed=$seed"
      done
    else
      run_one "$name" "$dir/run.log" "$dir/obj/sim"
    fi
  done
done

if [ "$failures" -gt 0 ]; then
  echo "$failures unit bench runs failed"
  exit 1
fi
echo "every unit bench passed"
