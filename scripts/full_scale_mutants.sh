#!/usr/bin/env bash
# usage: SBP_TREE=DIR scripts/full_scale_mutants.sh [mutant table file]
# SBP_TREE (default build/eco/delivered) holds rtl/, tb/, tests/cases/ and
# designs/, relative to the repository root
set -euo pipefail
cd "$(dirname "$0")/.."

out=${MUTANT_DIR:-build/full_scale_mutants}
tree=${SBP_TREE:-build/eco/delivered}
jobs=4
target=$tree/rtl/sbp_report_packer.sv
target=${target#./}
runs=(full_scale reset_core)

# a mutant that changes no output of the packer under the interface's rules
# is settled by this proof instead of a bench run
proof=full_scale_proof
proof_mutant="taken ready stuck at 1"

# mutants of the FULL_SCALE logic, one a line: description :: text :: replacement [:: all]
# \n stands for a line break, and "all" replaces every occurrence instead of exactly one
read -r -d '' builtin_table <<'EOF' || true
header bit tied to 0 :: 1'b0, full_scale_q, 2'(LANES) :: 1'b0, 1'b0, 2'(LANES)
header bit tied to 1 :: 1'b0, full_scale_q, 2'(LANES) :: 1'b0, 1'b1, 2'(LANES)
header bit inverted :: 1'b0, full_scale_q, 2'(LANES) :: 1'b0, !full_scale_q, 2'(LANES)
header bit 11 set :: chain_enable, 1'b0, full_scale_q :: chain_enable, 1'b1, full_scale_q
register stuck at 0 :: full_scale_q <= 1'b1; :: full_scale_q <= 1'b0;
register stuck at 1 :: full_scale_q <= 1'b0; :: full_scale_q <= 1'b1; :: all
reset lost :: if (!srst_n) begin\n      full_scale_q <= 1'b0;\n    end else if (output_taken && output_header) :: if (output_taken && output_header)
reset value 1 :: if (!srst_n) begin\n      full_scale_q <= 1'b0; :: if (!srst_n) begin\n      full_scale_q <= 1'b1;
reset condition inverted :: if (!srst_n) begin\n      full_scale_q :: if (srst_n) begin\n      full_scale_q
clear condition inverted :: else if (output_taken && output_header) :: else if (!(output_taken && output_header))
clear condition stuck at 0 :: else if (output_taken && output_header) :: else if (1'b0)
clear condition stuck at 1 :: else if (output_taken && output_header) :: else if (1'b1)
clear condition && to || :: else if (output_taken && output_header) :: else if (output_taken || output_header)
clear value 1 :: output_header) begin\n      full_scale_q <= 1'b0; :: output_header) begin\n      full_scale_q <= 1'b1;
set condition inverted :: else if (output_taken && output_full_scale) :: else if (!(output_taken && output_full_scale))
set condition stuck at 0 :: else if (output_taken && output_full_scale) :: else if (1'b0)
set condition stuck at 1 :: else if (output_taken && output_full_scale) :: else if (1'b1)
set condition && to || :: else if (output_taken && output_full_scale) :: else if (output_taken || output_full_scale)
clear and set swapped in priority :: else if (output_taken && output_header) begin\n      full_scale_q <= 1'b0;\n    end else if (output_taken && output_full_scale) begin\n      full_scale_q <= 1'b1; :: else if (output_taken && output_full_scale) begin\n      full_scale_q <= 1'b1;\n    end else if (output_taken && output_header) begin\n      full_scale_q <= 1'b0;
header detect stuck at 0 :: assign output_header = :: assign output_header = 1'b0;\n  wire output_header_mutated =
header detect stuck at 1 :: assign output_header = :: assign output_header = 1'b1;\n  wire output_header_mutated =
header detect inverted :: assign output_header = :: assign output_header = !output_header_mutated;\n  wire output_header_mutated =
header count 0 compare inverted :: (data_beat_q == 12'd0) :: (data_beat_q != 12'd0)
header count 0 changed to 1 :: (data_beat_q == 12'd0) :: (data_beat_q == 12'd1)
header count 0 term stuck at 1 :: (data_beat_q == 12'd0) :: (1'b1)
header empty skid inverted :: && !skid_valid_q && :: && skid_valid_q &&
header empty skid stuck at 1 :: && !skid_valid_q && :: && 1'b1 &&
header not last inverted :: && !rpt_last) :: && rpt_last)
header not last stuck at 1 :: && !rpt_last) :: && 1'b1)
header first term && to || :: (data_beat_q == 12'd0) && !skid_valid_q && !rpt_last :: (data_beat_q == 12'd0) || !skid_valid_q || !rpt_last
header first term stuck at 0 :: ((data_beat_q == 12'd0) && !skid_valid_q && !rpt_last) :: (1'b0)
header terms || to && :: || ((data_beat_q == 12'd1) :: && ((data_beat_q == 12'd1)
header count 1 compare inverted :: (data_beat_q == 12'd1) :: (data_beat_q != 12'd1)
header count 1 changed to 0 :: (data_beat_q == 12'd1) :: (data_beat_q == 12'd0)
header count 1 changed to 2 :: (data_beat_q == 12'd1) :: (data_beat_q == 12'd2)
header count 1 term stuck at 1 :: (data_beat_q == 12'd1) :: (1'b1)
header full skid inverted :: 12'd1) && skid_valid_q) :: 12'd1) && !skid_valid_q)
header full skid stuck at 1 :: 12'd1) && skid_valid_q) :: 12'd1) && 1'b1)
header second term && to || :: (data_beat_q == 12'd1) && skid_valid_q :: (data_beat_q == 12'd1) || skid_valid_q
header second term stuck at 0 :: ((data_beat_q == 12'd1) && skid_valid_q) :: (1'b0)
full scale stuck at 0 :: assign output_full_scale = :: assign output_full_scale = 1'b0;\n  wire output_full_scale_mutated =
full scale stuck at 1 :: assign output_full_scale = :: assign output_full_scale = 1'b1;\n  wire output_full_scale_mutated =
full scale inverted :: assign output_full_scale = :: assign output_full_scale = !output_full_scale_mutated;\n  wire output_full_scale_mutated =
lane 0 compare inverted :: (rpt_data[15:0] == 16'hFFFF) :: (rpt_data[15:0] != 16'hFFFF)
lane 1 compare inverted :: (rpt_data[31:16] == 16'hFFFF) :: (rpt_data[31:16] != 16'hFFFF)
lane 2 compare inverted :: (rpt_data[47:32] == 16'hFFFF) :: (rpt_data[47:32] != 16'hFFFF)
lane 3 compare inverted :: (rpt_data[63:48] == 16'hFFFF) :: (rpt_data[63:48] != 16'hFFFF)
lane 0 compare stuck at 0 :: (rpt_data[15:0] == 16'hFFFF) :: (1'b0)
lane 1 compare stuck at 0 :: (rpt_data[31:16] == 16'hFFFF) :: (1'b0)
lane 2 compare stuck at 0 :: (rpt_data[47:32] == 16'hFFFF) :: (1'b0)
lane 3 compare stuck at 0 :: (rpt_data[63:48] == 16'hFFFF) :: (1'b0)
lane 0 compare stuck at 1 :: (rpt_data[15:0] == 16'hFFFF) :: (1'b1)
lane 1 compare stuck at 1 :: (rpt_data[31:16] == 16'hFFFF) :: (1'b1)
lane 2 compare stuck at 1 :: (rpt_data[47:32] == 16'hFFFF) :: (1'b1)
lane 3 compare stuck at 1 :: (rpt_data[63:48] == 16'hFFFF) :: (1'b1)
lane 0 constant 16'hFFFE :: (rpt_data[15:0] == 16'hFFFF) :: (rpt_data[15:0] == 16'hFFFE)
lane 1 constant 16'hFFFE :: (rpt_data[31:16] == 16'hFFFF) :: (rpt_data[31:16] == 16'hFFFE)
lane 2 constant 16'hFFFE :: (rpt_data[47:32] == 16'hFFFF) :: (rpt_data[47:32] == 16'hFFFE)
lane 3 constant 16'hFFFE :: (rpt_data[63:48] == 16'hFFFF) :: (rpt_data[63:48] == 16'hFFFE)
lanes 0 and 1 || to && :: 16'hFFFF) || (rpt_data[31:16] :: 16'hFFFF) && (rpt_data[31:16]
lanes 1 and 2 || to && :: 16'hFFFF)\n                             || (rpt_data[47:32] :: 16'hFFFF)\n                             && (rpt_data[47:32]
lanes 2 and 3 || to && :: 16'hFFFF) || (rpt_data[63:48] :: 16'hFFFF) && (rpt_data[63:48]
taken stuck at 0 :: assign output_taken = :: assign output_taken = 1'b0;\n  wire output_taken_mutated =
taken stuck at 1 :: assign output_taken = :: assign output_taken = 1'b1;\n  wire output_taken_mutated =
taken valid inverted :: assign output_taken = rpt_valid_q && rpt_ready :: assign output_taken = !rpt_valid_q && rpt_ready
taken valid stuck at 1 :: assign output_taken = rpt_valid_q && rpt_ready :: assign output_taken = 1'b1 && rpt_ready
taken ready inverted :: assign output_taken = rpt_valid_q && rpt_ready :: assign output_taken = rpt_valid_q && !rpt_ready
taken ready stuck at 1 :: assign output_taken = rpt_valid_q && rpt_ready :: assign output_taken = rpt_valid_q && 1'b1
taken && to || :: assign output_taken = rpt_valid_q && rpt_ready :: assign output_taken = rpt_valid_q || rpt_ready
EOF

if [ "$#" -gt 0 ]; then
  table=$(cat "$1")
else
  table=$builtin_table
fi

rm -rf "$out"
mkdir -p "$out"
printf '%s\n' "$table" > "$out/table"

# mutated copies, made before any build so that a stale table stops the script at once
python3 - "$target" "$out" <<'PYTHON' || { echo "full_scale_mutants: ERROR the mutant table does not match $target"; exit 2; }
import pathlib, shutil, sys
target, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
source = target.read_text()
rows = [line for line in (out / "table").read_text().splitlines() if line.strip()]
good = bool(rows)
for number, row in enumerate(rows, start=1):
    fields = [field.replace("\\n", "\n") for field in row.split(" :: ")]
    if len(fields) not in (3, 4) or (len(fields) == 4 and fields[3] != "all"):
        print(f"ERROR mutant {number}: malformed line: {row}")
        good = False
        continue
    description, text, replacement = fields[:3]
    found = source.count(text)
    if found == 0 or (len(fields) == 3 and found != 1):
        print(f"ERROR mutant {number} ({description}): the text occurs {found} times in {target}: {text!r}")
        good = False
        continue
    folder = out / f"m{number:02d}"
    shutil.copytree(target.parent, folder / "rtl")
    (folder / "rtl" / target.name).write_text(source.replace(text, replacement))
    (folder / "description").write_text(description + "\n")
shutil.copytree(target.parent, out / "m00" / "rtl")
(out / "m00" / "description").write_text("none (unmutated copy)\n")
sys.exit(0 if good else 1)
PYTHON

# bench as the sign-off builds it
design=$tree/designs/sbp_top.json
mapfile -t design_files < <(jq -r '.files[]' "$design")
mapfile -t bench_files < <(jq -r --arg tree "$tree" '.bench.files[] | $tree + "/" + .' "$design")
period=$(jq -r '.clocks[] | select(.port == "core_clk") | .period_ns' "$design")
plusargs=()
for run in "${runs[@]}"; do
  line=$(jq -r --arg run "+test=$run " --arg tree "$tree/" '.bench.plusargs[] | select(startswith($run)) | gsub("\\+case="; "+case=" + $tree)' "$design")
  [ -n "$line" ] || { echo "full_scale_mutants: ERROR no bench run $run in $design"; exit 2; }
  plusargs+=("$line")
done

mutant() {
  local folder=$1 status run args log
  local rtl_files=("${design_files[@]/#rtl\//$folder/rtl/}")
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
       -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
       --output-groups 4 --output-split-cfuncs 1000 --prefix Vbench --top-module sbp_tb -o bench \
       --build-jobs 1 --verilate-jobs 1 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$folder/obj" \
       -I"$folder/rtl" -I"$tree/tb/models" -I"$tree/tb" "$tree/tb/models/ICGx1_ASAP7_75t_R.sv" "${rtl_files[@]}" "${bench_files[@]}" \
       > "$folder/build.log" 2>&1; then
    echo "build failed" > "$folder/verdict"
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
      echo "caught by $run: $(grep -m1 -E '^BENCH FAIL|%Error' "$log" || echo "exit $status")" > "$folder/verdict"
      return
    fi
  done
  echo "passed" > "$folder/verdict"
}

# the proof runs beside the builds, which keep their own count of jobs
started=$(date +%s)
proof_pid=
proof_row=$(grep "^$proof_mutant :: " <<< "$builtin_table" || true)
if [ -n "$proof_row" ] && grep -qxF "$proof_row" "$out/table"; then
  "scripts/$proof.sh" > "$out/$proof.log" 2>&1 &
  proof_pid=$!
fi

# at most four builds or runs at a time, each on one thread
(
  running=0
  for folder in "$out"/m[0-9][0-9]; do
    if [ "$running" -ge "$jobs" ]; then
      wait -n || true
      running=$((running - 1))
    fi
    # the verdict and the logs stay; the compiled bench (about 160 MB) goes
    { mutant "$folder"; rm -rf "$folder/obj"; } &
    running=$((running + 1))
  done
  wait
)

proof_status=none
if [ -n "$proof_pid" ]; then
  if wait "$proof_pid"; then
    proof_status=pass
  else
    proof_status=fail
  fi
fi

# table
total=0
caught=0
proven=0
failed_builds=0
survivors=0
baseline=$(cat "$out/m00/verdict" 2>/dev/null || echo "no verdict")
printf '%-4s %-36s %s\n' "" "mutant" "result"
printf '%-4s %-36s %s\n' "0" "none (unmutated copy)" "$baseline"
for folder in "$out"/m[0-9][0-9]; do
  [ "$(basename "$folder")" != m00 ] || continue
  number=$((10#${folder##*/m}))
  description=$(cat "$folder/description")
  verdict=$(cat "$folder/verdict" 2>/dev/null || echo "no verdict")
  total=$((total + 1))
  case $verdict in
    caught*) caught=$((caught + 1)); result=$verdict ;;
    passed)
      if [ "$description" = "$proof_mutant" ] && [ "$proof_status" = pass ]; then
        proven=$((proven + 1))
        result="proven by $proof"
      else
        survivors=$((survivors + 1))
        result=SURVIVED
      fi
      ;;
    *) failed_builds=$((failed_builds + 1)); result="BUILD FAILED, see $folder/build.log" ;;
  esac
  printf '%-4s %-36s %s\n' "$number" "$description" "$result"
done
echo "$((($(date +%s) - started))) s with $jobs jobs, runs: ${runs[*]}"
status=0
if [ "$baseline" != passed ]; then
  echo "full_scale_mutants: ERROR the unmutated copy does not pass ($baseline)"
  status=1
fi
if [ "$proof_status" != none ]; then
  echo
  cat "$out/$proof.log"
  if [ "$proof_status" != pass ]; then
    echo "full_scale_mutants: ERROR $proof failed, see $out/$proof.log"
    status=1
  fi
fi
[ "$survivors" -eq 0 ] && [ "$failed_builds" -eq 0 ] || status=1
echo "full_scale_mutants: $caught of $total caught, $proven proven by $proof"
exit $status
