# sourced by the equivalence scripts: equiv_run DIR LABEL DEPTH [PATTERN]
# DIR/equiv.ys stashes the two designs as gold and gate, and DIR/blacklist.txt
# names the signals left unmatched. This appends the proof (equiv_simple over
# 5 cycles, equiv_induct over DEPTH), runs Yosys with its log in DIR/equiv.log
# and prints one pass or FAIL line for LABEL with the summary of
# equiv_status. It fails unless every matched signal is proven and, when
# PATTERN is given, the log holds it
equiv_run() {
  local dir=$1 label=$2 depth=$3 pattern=${4:-}
  cat >> "$dir/equiv.ys" <<EOF

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist $dir/blacklist.txt gold gate equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq $depth
equiv_status
EOF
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
