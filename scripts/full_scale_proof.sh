#!/usr/bin/env bash
# usage: SBP_TREE=DIR scripts/full_scale_proof.sh
# proves that the mutant "taken ready stuck at 1" of scripts/full_scale_mutants.sh
# changes no output of sbp_report_packer, and runs both proofs once on a bad input
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/full_scale_proof
tree=${SBP_TREE:-build/eco/delivered}

for tool in yosys sby z3 python3; do
  command -v "$tool" > /dev/null || { echo "full_scale_proof: ERROR $tool not found"; exit 2; }
done

# SBP_TREE (default build/eco/delivered) holds the RTL under rtl/ and the cell models under
# tb/models/, relative to the repository root
[ -d "$tree/rtl" ] && [ -d "$tree/tb/models" ] \
  || { echo "full_scale_proof: ERROR $tree does not hold rtl/ and tb/models/"; exit 2; }
tree=$(cd "$tree" && pwd)

# the wrappers are written for one Doppler lane and a lane latency of 43
if ! grep -q "parameter int DOPPLER_LANES = 1$" "$tree/rtl/sbp_top.sv" \
   || ! grep -q "localparam int LANE_LATENCY = 43;" "$tree/rtl/sbp_spine.sv"; then
  echo "full_scale_proof: ERROR the lane count or lane latency of the build differs from tests/formal"
  exit 2
fi

rm -rf "$out"
mkdir -p "$out/bad_sequencer" "$out/packer"

# proof copies
# The mutants are the rows of the mutant table. In the packer copies each
# clock gate becomes an enable of the register process on its clock. The
# gate's latch passes enable | scan_en as it stands before the rising edge,
# and every enable there is a register or input of the same clock.
python3 - "$out" "$tree" <<'PYTHON' || { echo "full_scale_proof: ERROR the RTL or the mutant table no longer matches"; exit 2; }
import pathlib, re, sys

out, tree = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
table = pathlib.Path("scripts/full_scale_mutants.sh").read_text()
packer = (tree / "rtl" / "sbp_report_packer.sv").read_text()
sequencer = (tree / "rtl" / "sbp_frame_seq.sv").read_text()


def replace_once(source, text, replacement, what):
    if source.count(text) != 1:
        sys.exit(f"ERROR {what}: the text occurs {source.count(text)} times: {text!r}")
    return source.replace(text, replacement)


def mutant(description):
    rows = [line for line in table.splitlines() if line.startswith(description + " :: ")]
    if len(rows) != 1:
        sys.exit(f"ERROR mutant {description!r}: {len(rows)} rows in scripts/full_scale_mutants.sh")
    fields = [field.replace("\\n", "\n") for field in rows[0].split(" :: ")]
    if len(fields) != 3:
        sys.exit(f"ERROR mutant {description!r}: expected one replacement: {rows[0]}")
    source = replace_once(packer, fields[1], fields[2], description)
    return replace_once(source, "module sbp_report_packer ", "module sbp_report_packer_mutant ", description)


def ungate(source, name):
    gate = re.compile(r"sbp_clock_gate\s+\w+\s*\(\s*\.clk\s*\((\w+)\)\s*,\s*\.enable\s*\(([^)]*)\)\s*,"
                      r"\s*\.scan_en\s*\((\w+)\)\s*,\s*\.gclk\s*\((\w+)\)\s*\);")
    found = gate.findall(source)
    if not found:
        sys.exit(f"ERROR {name}: no clock gate found")
    for clk, enable, scan_en, gclk in found:
        source = gate.sub(f"wire {gclk}_enable = ({enable}) | {scan_en};", source, count=1)
        process = f"always_ff @(posedge {gclk}) begin"
        if source.count(process) != 1 or len(re.findall(rf"\b{gclk}\b(?!_enable)", source)) != 2:
            sys.exit(f"ERROR {name}: {gclk} is used other than as '{process}'")
        source = source.replace(process, f"always_ff @(posedge {clk}) if ({gclk}_enable) begin")
    if "sbp_clock_gate" in source:
        sys.exit(f"ERROR {name}: a clock gate is left")
    return source


(out / "packer" / "sbp_report_packer.sv").write_text(ungate(packer, "packer"))
(out / "packer" / "taken_ready.sv").write_text(ungate(mutant("taken ready stuck at 1"), "mutant"))
(out / "packer" / "lane_constant.sv").write_text(ungate(mutant("lane 0 constant 16'hFFFE"), "bad mutant"))

# a STOP in READOUT goes to IDLE at once, so the next START may begin a
# readout before the report is taken
(out / "bad_sequencer" / "sbp_frame_seq.sv").write_text(replace_once(
    sequencer, "end else if (frame_done) begin\n          state_next = IDLE;",
    "end else if (frame_done || command_stop) begin\n          state_next = IDLE;", "bad sequencer"))
PYTHON

# .sby files with the tree's sources
build=$PWD/$out
rtl=$tree/rtl
{
  cat tests/formal/header_order.sby
  echo
  echo "[files]"
  echo "$PWD/tests/formal/header_order.sv"
  echo "$tree/tb/models/ICGx1_ASAP7_75t_R.sv"
  echo "$rtl/sbp_clock_gate.sv"
  echo "$rtl/sbp_reset_sync.sv"
  echo "proof: $rtl/sbp_frame_seq.sv"
  echo "bad_sequencer: sbp_frame_seq.sv $build/bad_sequencer/sbp_frame_seq.sv"
  for name in sbp_read_sched sbp_fft_stage sbp_fft_twiddle sbp_fft_reorder sbp_magnitude sbp_doppler_lane sbp_report_packer; do
    echo "$rtl/$name.sv"
  done
} > "$out/header_order.sby"
{
  cat tests/formal/flag_miter.sby
  echo
  echo "[files]"
  echo "$PWD/tests/formal/flag_miter.sv"
  echo "$build/packer/sbp_report_packer.sv"
  echo "proof: sbp_report_packer_mutant.sv $build/packer/taken_ready.sv"
  echo "bad_mutant: sbp_report_packer_mutant.sv $build/packer/lane_constant.sv"
} > "$out/flag_miter.sby"

# both tasks of each proof, all four at once
started=$(date +%s)
sby -f --prefix "$out/header_order" "$out/header_order.sby" > "$out/header_order.log" 2>&1 &
header_pid=$!
sby -f --prefix "$out/flag_miter" "$out/flag_miter.sby" > "$out/flag_miter.log" 2>&1 &
miter_pid=$!
wait "$header_pid" || true
wait "$miter_pid" || true
elapsed=$(($(date +%s) - started))

# verdicts
# A proof passes only by k-induction, and a bad input fails only with a
# counterexample from the initial state that breaks the named assertion.
failures=0
printf '%-14s %-46s %-9s %s\n' "proof" "input" "expected" "result"
verdict() {
  local proof=$1 task=$2 input=$3 expected=$4 target=${5:-} dir=$out/$1_$2 status seconds result
  status=$(awk 'NR == 1 { print $1 }' "$dir/status" 2>/dev/null || true)
  seconds=$(grep -m1 -oP 'Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \(\K[0-9]+' "$dir/logfile.txt" 2>/dev/null || echo "?")
  result="${status:-no status}, $seconds s"
  if [ "$expected" = pass ]; then
    if [ "$status" = PASS ] && grep -q "successful proof by k-induction" "$dir/logfile.txt"; then
      result="pass by induction, $seconds s"
    else
      failures=$((failures + 1))
      result="FAIL ($result), see $dir/logfile.txt"
    fi
  else
    local step
    step=$(grep -oP "failed assertion ${target//./\\.} at \S+ step \K[0-9]+" "$dir/logfile.txt" 2>/dev/null | head -1 || true)
    if [ "$status" = FAIL ] && grep -q "returned FAIL for basecase" "$dir/logfile.txt" && [ -n "$step" ]; then
      result="fails, ${target#*.} at step $step, $seconds s"
    else
      failures=$((failures + 1))
      result="NOT SEEN TO FAIL ($result), see $dir/logfile.txt"
    fi
  fi
  printf '%-14s %-46s %-9s %s\n' "$proof" "$input" "$expected" "$result"
}

verdict header_order proof "RTL" pass
verdict header_order bad_sequencer "sequencer whose STOP ends READOUT at once" fail header_order.header_output_empty
verdict flag_miter proof "mutant \"taken ready stuck at 1\"" pass
verdict flag_miter bad_mutant "mutant \"lane 0 constant 16'hFFFE\"" fail flag_miter.same_rpt_data

echo "$elapsed s in all"
if [ "$failures" -ne 0 ]; then
  echo "full_scale_proof: FAIL"
  exit 1
fi
echo "full_scale_proof: PASS, the mutant \"taken ready stuck at 1\" changes no output of sbp_report_packer"
