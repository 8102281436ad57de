#!/usr/bin/env bash
# usage: SBP_TREE=DIR scripts/readout_mutants.sh [mutant table file]
# SBP_TREE (default build/eco/delivered) holds rtl/, tb/models/ and designs/ with the readout
# restart fix in rtl/sbp_read_sched.sv
set -euo pipefail
cd "$(dirname "$0")/.."

out=${MUTANT_DIR:-build/readout_mutants}
tree=${SBP_TREE:-build/eco/delivered}
jobs=4
target=rtl/sbp_read_sched.sv
runs=(workload backpressure continuous)

# mutants of the lines that the fix changed, one a line:
# description :: text :: replacement [:: equal expression]
# \n stands for a line break. A mutant with an equal expression is proven to
# change no output when the readout proof, with that expression asserted on
# the unmutated tree, passes. For the clear mutants the expression is that
# every readout_enter issues a group: column_q is read only through column,
# which is 0 in that cycle, so its value outside READOUT is never read.
read -r -d '' builtin_table <<'EOF' || true
start select inverted :: assign column = readout_enter ? :: assign column = !readout_enter ?
start select stuck at 0 :: assign column = readout_enter ? :: assign column = 1'b0 ?
start select stuck at 1 :: assign column = readout_enter ? :: assign column = 1'b1 ?
start column 1 :: readout_enter ? 11'd0 : column_q; :: readout_enter ? 11'd1 : column_q;
start column 1024 :: readout_enter ? 11'd0 : column_q; :: readout_enter ? 11'd1024 : column_q;
start arms swapped :: readout_enter ? 11'd0 : column_q; :: readout_enter ? column_q : 11'd0;
issue compare on column_q :: (column < 11'(COLUMNS)) :: (column_q < 11'(COLUMNS))
issue compare inverted :: (column < 11'(COLUMNS)) :: (column >= 11'(COLUMNS))
issue compare < to <= :: (column < 11'(COLUMNS)) :: (column <= 11'(COLUMNS))
issue compare stuck at 0 :: (column < 11'(COLUMNS)) :: (1'b0)
issue compare stuck at 1 :: (column < 11'(COLUMNS)) :: (1'b1)
issue boundary stuck at 1 :: assign group_issue = group_boundary && :: assign group_issue = 1'b1 &&
issue boundary inverted :: assign group_issue = group_boundary && :: assign group_issue = !group_boundary &&
issue boundary && to || :: assign group_issue = group_boundary && :: assign group_issue = group_boundary ||
issue readout || to && :: (readout_enter || readout) :: (readout_enter && readout)
issue readout_enter stuck at 0 :: (readout_enter || readout) :: (1'b0 || readout)
issue readout stuck at 0 :: (readout_enter || readout) :: (readout_enter || 1'b0)
issue compare && to || :: readout) && (column < 11'(COLUMNS)) :: readout) || (column < 11'(COLUMNS))
issue credit stuck at 1 :: && credit_ok; :: && 1'b1;
issue credit inverted :: && credit_ok; :: && !credit_ok;
count condition inverted :: if (group_issue) begin\n        column_q <= column :: if (!group_issue) begin\n        column_q <= column
count condition stuck at 0 :: if (group_issue) begin\n        column_q <= column :: if (1'b0) begin\n        column_q <= column
count condition stuck at 1 :: if (group_issue) begin\n        column_q <= column :: if (1'b1) begin\n        column_q <= column
count from column_q :: column_q <= column + 11'(LANES); :: column_q <= column_q + 11'(LANES);
count step 0 :: column_q <= column + 11'(LANES); :: column_q <= column + 11'd0;
count step LANES + 1 :: column_q <= column + 11'(LANES); :: column_q <= column + 11'(LANES + 1);
clear condition inverted :: end else if (!readout) begin :: end else if (readout) begin
clear condition stuck at 0 :: end else if (!readout) begin :: end else if (1'b0) begin :: !readout_enter || group_issue
clear condition stuck at 1 :: end else if (!readout) begin :: end else if (1'b1) begin
clear condition of release 1.2 :: end else if (!readout) begin :: end else if (!readout && !readout_enter) begin :: !readout_enter || group_issue
clear value 1 :: end else if (!readout) begin\n        column_q <= 11'd0; :: end else if (!readout) begin\n        column_q <= 11'd1; :: !readout_enter || group_issue
clear value 1024 :: end else if (!readout) begin\n        column_q <= 11'd0; :: end else if (!readout) begin\n        column_q <= 11'd1024; :: !readout_enter || group_issue
clear before count :: if (group_issue) begin\n        column_q <= column + 11'(LANES);\n      end else if (!readout) begin\n        column_q <= 11'd0;\n      end :: if (!readout) begin\n        column_q <= 11'd0;\n      end else if (group_issue) begin\n        column_q <= column + 11'(LANES);\n      end
group column from column_q :: group_column_q <= column[9:0]; :: group_column_q <= column_q[9:0]; :: !group_issue || u_scheduler.column_q[9:0] == u_scheduler.column[9:0]
group column constant 0 :: group_column_q <= column[9:0]; :: group_column_q <= 10'd0;
group column plus 1 :: group_column_q <= column[9:0]; :: group_column_q <= column[9:0] + 10'd1;
EOF

if [ "$#" -gt 0 ]; then
  table=$(cat "$1")
else
  table=$builtin_table
fi

for tool in yosys yosys-abc sby z3 python3 verilator jq; do
  command -v "$tool" > /dev/null || { echo "readout_mutants: ERROR $tool not found"; exit 2; }
done
[ -f "$tree/$target" ] && [ -d "$tree/tb/models" ] && [ -f "$tree/designs/sbp_top.json" ] \
  || { echo "readout_mutants: ERROR $tree does not hold $target, tb/models/ and designs/sbp_top.json"; exit 2; }

rm -rf "$out"
mkdir -p "$out"
printf '%s\n' "$table" > "$out/table"

# mutated trees, made before any run so that a stale table stops the script at once
python3 - "$tree" "$target" "$out" <<'PYTHON' || { echo "readout_mutants: ERROR the mutant table does not match $tree/$target"; exit 2; }
import pathlib, shutil, sys
tree, target, out = pathlib.Path(sys.argv[1]), sys.argv[2], pathlib.Path(sys.argv[3])
source = (tree / target).read_text()
rows = [line for line in (out / "table").read_text().splitlines() if line.strip()]
good = bool(rows)


def copy(folder, text):
    for part in ("rtl", "tb/models", "designs"):
        shutil.copytree(tree / part, folder / "tree" / part)
    (folder / "tree" / target).write_text(text)


for number, row in enumerate(rows, start=1):
    fields = [field.replace("\\n", "\n") for field in row.split(" :: ")]
    if len(fields) not in (3, 4):
        print(f"ERROR mutant {number}: malformed line: {row}")
        good = False
        continue
    description, text, replacement = fields[:3]
    found = source.count(text)
    if found != 1:
        print(f"ERROR mutant {number} ({description}): the text occurs {found} times in {target}: {text!r}")
        good = False
        continue
    folder = out / f"m{number:02d}"
    copy(folder, source.replace(text, replacement))
    (folder / "description").write_text(description + "\n")
    if len(fields) == 4:
        (folder / "equal").write_text(fields[3] + "\n")
copy(out / "m00", source)
(out / "m00" / "description").write_text("none (unmutated copy)\n")
sys.exit(0 if good else 1)
PYTHON

started=$(date +%s)

# fast checks of the readout proof, one thread each: the bounded check from
# reset, the watched first report simulated from reset, and the bounded check
# from the restart after that report
fast() {
  local folder=$1
  python3 scripts/readout_check.py "$folder/tree" "$folder/check" --first reset replay restart \
    > "$folder/fast.log" 2>&1 || true
  jq -r 'to_entries | (map(select(.value.result != "pass")) | first) as $miss
         | if $miss == null then "passed"
           elif $miss.value.result == "fail" then "caught by \($miss.key): \($miss.value.detail | split(";")[0])"
           else "error in \($miss.key): \($miss.value.detail)" end' \
    "$folder/check/results.json" > "$folder/verdict" 2>/dev/null || echo "error: no results" > "$folder/verdict"
}

# bench as the sign-off builds it, on the mutant's tree
mapfile -t design_files < <(jq -r '.files[]' "$tree/designs/sbp_top.json")
mapfile -t bench_files < <(jq -r '.bench.files[]' "$tree/designs/sbp_top.json")
period=$(jq -r '.clocks[] | select(.port == "core_clk") | .period_ns' "$tree/designs/sbp_top.json")
plusargs=()
for run in "${runs[@]}"; do
  line=$(jq -r --arg run "+test=$run " --arg tree "$tree/" '.bench.plusargs[] | select(startswith($run)) | gsub("\\+case="; "+case=" + $tree)' "$tree/designs/sbp_top.json")
  [ -n "$line" ] || { echo "readout_mutants: ERROR no bench run $run in $tree/designs/sbp_top.json"; exit 2; }
  plusargs+=("$line")
done

bench() {
  local folder=$1 file status run args log sources=()
  # rtl/ and tb/models/ come from the mutant's tree, the bench and its cases
  # from the unmutated one
  for file in "${design_files[@]}" "${bench_files[@]}"; do
    case $file in
      rtl/* | tb/models/*) sources+=("$folder/tree/$file") ;;
      *) sources+=("$tree/$file") ;;
    esac
  done
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
       -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
       --output-groups 4 --output-split-cfuncs 1000 --prefix Vbench --top-module sbp_tb -o bench \
       --build-jobs 1 --verilate-jobs 1 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$folder/obj" \
       -I"$folder/tree/rtl" -I"$folder/tree/tb/models" -I"$tree/tb" "$folder/tree/tb/models/ICGx1_ASAP7_75t_R.sv" "${sources[@]}" \
       > "$folder/build.log" 2>&1; then
    echo "bench build failed" > "$folder/verdict"
    return
  fi
  for args in "${plusargs[@]}"; do
    run=${args%% *}
    run=${run#+test=}
    log=$folder/$run.log
    status=0
    # shellcheck disable=SC2086
    timeout 300 prlimit --fsize=50000000 --core=0 --stack=1000000000 "$folder/obj/bench" +verilator+seed+1 \
      $args +period_ns="$period" > "$log" 2>&1 || status=$?
    if [ "$status" -ne 0 ] || grep -q "^BENCH FAIL" "$log" \
       || [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" != "BENCH PASS" ]; then
      echo "caught by bench $run: $(grep -m1 -E '^BENCH FAIL|%Error' "$log" || echo "exit $status")" > "$folder/verdict"
      return
    fi
  done
  echo "passed" > "$folder/verdict"
}

# at most $jobs jobs of one thread at a time
pool() {
  local command=$1 running=0 folder
  shift
  for folder in "$@"; do
    if [ "$running" -ge "$jobs" ]; then
      wait -n || true
      running=$((running - 1))
    fi
    # the verdict and the logs stay; a compiled bench goes
    { "$command" "$folder"; rm -rf "$folder/obj"; } &
    running=$((running + 1))
  done
  wait
}

(pool fast "$out"/m[0-9][0-9])

# The mutants that no fast check catches and that carry an equal expression
# are settled together by one run of the proof on the unmutated tree with
# every such expression asserted. It runs on two threads (base case and
# induction step) beside the bench, which then takes two jobs.
mapfile -t remaining < <(for folder in "$out"/m[0-9][0-9]; do
  [ "$(basename "$folder")" = m00 ] || [ "$(cat "$folder/verdict")" != passed ] || echo "$folder"
done)
mapfile -t equal < <(for folder in "${remaining[@]}"; do
  [ ! -f "$folder/equal" ] || echo "--equal=$(cat "$folder/equal")"
done | sort -u)
proof_pid=
if [ "${#equal[@]}" -gt 0 ]; then
  python3 scripts/readout_check.py "$out/m00/tree" "$out/equal" --depth=12 "${equal[@]}" proof > "$out/equal.log" 2>&1 &
  proof_pid=$!
  jobs=$((jobs - 2))
fi

# the bench for the rest, and for the unmutated copy
bench_folders=("$out/m00")
for folder in "${remaining[@]}"; do
  [ -f "$folder/equal" ] || bench_folders+=("$folder")
done
if [ "$(cat "$out/m00/verdict")" = passed ]; then
  (pool bench "${bench_folders[@]}")
fi

equal_result=none
if [ -n "$proof_pid" ]; then
  wait "$proof_pid" || true
  equal_result=$(jq -r '.proof.result + ", " + .proof.detail' "$out/equal/results.json" 2>/dev/null || echo "error, no results")
  for folder in "${remaining[@]}"; do
    if [ -f "$folder/equal" ]; then
      case $equal_result in
        pass*) echo "proven: equal expression holds (${equal_result#pass, })" > "$folder/verdict" ;;
        *) echo "SURVIVED: the equal expression is not proven ($equal_result)" > "$folder/verdict" ;;
      esac
    fi
  done
fi

# table
total=0
caught=0
proven=0
survived=0
baseline=$(cat "$out/m00/verdict" 2>/dev/null || echo "no verdict")
printf '%-4s %-34s %s\n' "" "mutant" "result"
printf '%-4s %-34s %s\n' "0" "none (unmutated copy)" "$baseline"
for folder in "$out"/m[0-9][0-9]; do
  [ "$(basename "$folder")" != m00 ] || continue
  number=$((10#${folder##*/m}))
  description=$(cat "$folder/description")
  verdict=$(cat "$folder/verdict" 2>/dev/null || echo "no verdict")
  total=$((total + 1))
  case $verdict in
    caught*) caught=$((caught + 1)); result=$verdict ;;
    proven*) proven=$((proven + 1)); result=$verdict ;;
    passed) survived=$((survived + 1)); result=SURVIVED ;;
    *) survived=$((survived + 1)); result="SURVIVED ($verdict)" ;;
  esac
  printf '%-4s %-34s %s\n' "$number" "$description" "$result"
done
echo "$(($(date +%s) - started)) s, bench runs: ${runs[*]}"
if [ "${#equal[@]}" -gt 0 ]; then
  echo "equal expressions proven on the unmutated tree: $equal_result"
fi
echo "readout_mutants: $caught caught, $proven proven, $survived survived of $total"
status=0
if [ "$baseline" != passed ]; then
  echo "readout_mutants: ERROR the unmutated copy does not pass ($baseline)"
  status=1
fi
[ "$survived" -eq 0 ] || status=1
exit $status
