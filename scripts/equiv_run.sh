# sourced by the equivalence scripts: equiv_run DIR LABEL [PATTERN]
# runs Yosys on DIR/equiv.ys, logs to DIR/equiv.log and prints one pass or
# FAIL line for LABEL with the summary of equiv_status. It fails unless every
# matched signal is proven and, when PATTERN is given, the log holds it
equiv_run() {
  local dir=$1 label=$2 pattern=${3:-}
  if ! yosys -q -l "$dir/equiv.log" "$dir/equiv.ys" > /dev/null 2>&1; then
    echo "FAIL  $label: yosys stopped, see $dir/equiv.log"
    return 1
  fi
  local summary
  summary=$(grep -m1 "Of those cells" "$dir/equiv.log" | sed 's/^ *//')
  if grep -q "Equivalence successfully proven" "$dir/equiv.log" \
     && { [ -z "$pattern" ] || grep -q "$pattern" "$dir/equiv.log"; }; then
    echo "pass  $label: $summary"
    return 0
  fi
  echo "FAIL  $label: $summary"
  grep "Unproven \$equiv" "$dir/equiv.log" | sed 's/^ */      /' || true
  return 1
}
