#!/usr/bin/env bash
# usage: scripts/window_reset_equiv.sh [REGISTER=VALUE ...]
# proves that the partition's outputs do not change when a register of the
# range window's completion count (pending_q or complete_q) takes another
# reset value; default pending_q=1'b1
set -euo pipefail
cd "$(dirname "$0")/.."
source scripts/equiv_run.sh

out=${EQUIV_DIR:-build/window_reset_equiv}
mkdir -p "$out"
[ "$#" -gt 0 ] || set -- "pending_q=1'b1"
failures=0

# every module of the partition but the window, which is changed for each case
rtl="rtl/sbp_sync2.sv rtl/sbp_reset_sync.sv rtl/sbp_clock_gate.sv rtl/sbp_sram_256x64.sv rtl/sbp_regfile_64x64.sv"
rtl="$rtl rtl/sbp_smp_fifo.sv rtl/sbp_golay_stage.sv rtl/sbp_golay_corr.sv rtl/sbp_cir.sv rtl/sbp_part.sv"

# the proof copies: each clock gate of the window, the clutter filter and the
# history becomes an enable of the register processes on its clock. The gate's
# latch passes enable | scan_en as it stands before the rising edge, and every
# enable there is a register or logic of the same clock, so a register on the
# gated clock takes the same values as one on the clock with that enable
ungate() {
  python3 - "$1" "$2" <<'EOF'
import re, sys
src, dst = sys.argv[1], sys.argv[2]
s = open(src).read()
gate = re.compile(r"sbp_clock_gate\s+\w+\s*\(\s*\.clk\s*\((\w+)\)\s*,\s*\.enable\s*\(([^)]*)\)\s*,"
                  r"\s*\.scan_en\s*\((\w+)\)\s*,\s*\.gclk\s*\((\w+)\)\s*\);")
found = gate.findall(s)
if not found:
    sys.exit(f"{src}: no clock gate found")
for clk, enable, scan_en, gclk in found:
    s = gate.sub(f"wire {gclk}_enable = ({enable}) | {scan_en};", s, count=1)
    process = f"always_ff @(posedge {gclk}) begin"
    if s.count(process) == 0 or s.count(process) != len(re.findall(rf"\b{gclk}\b(?!_enable)", s)) - 1:
        sys.exit(f"{src}: {gclk} is used other than as '{process}'")
    s = s.replace(process, f"always_ff @(posedge {clk}) if ({gclk}_enable) begin")
if "sbp_clock_gate" in s:
    sys.exit(f"{src}: a clock gate is left")
open(dst, "w").write(s)
EOF
}

for case in "$@"; do
  if [[ ! "$case" =~ ^(pending_q|complete_q)=([0-9]+\'[bdh][0-9a-fA-F]+)$ ]]; then
    echo "FAIL  $case is not pending_q=VALUE or complete_q=VALUE (a sized literal)"
    exit 1
  fi
  register=${BASH_REMATCH[1]}
  value=${BASH_REMATCH[2]}
  dir=$out/${register}_${value//\'/_}
  rm -rf "$dir"
  mkdir -p "$dir/gold" "$dir/gate"

  # the changed window: only the reset value of the register, in the reset
  # branch of the completion count
  python3 - rtl/sbp_range_window.sv "$dir/sbp_range_window_changed.sv" "$register" "$value" <<'EOF'
import re, sys
src, dst, register, value = sys.argv[1:]
s = open(src).read()
block = re.search(r"if \(!srst_n\) begin\n      pending_q  <= 1'b0;\n      complete_q <= 5'd0;\n", s)
if not block:
    sys.exit("the window's completion count no longer has the expected reset branch")
line = re.compile(rf"( {register} *<= )[^;]+;")
changed = line.sub(lambda m: m.group(1) + value + ";", block.group(0), count=1)
open(dst, "w").write(s[:block.start()] + changed + s[block.end():])
EOF
  if [ "$(diff rtl/sbp_range_window.sv "$dir/sbp_range_window_changed.sv" | grep -c '^>')" -ne 1 ]; then
    echo "FAIL  $case: the change is not one line"
    failures=$((failures + 1))
    continue
  fi
  for module in sbp_clutter sbp_history; do
    ungate rtl/$module.sv "$dir/gold/$module.sv"
    cp "$dir/gold/$module.sv" "$dir/gate/$module.sv"
  done
  ungate rtl/sbp_range_window.sv "$dir/gold/sbp_range_window.sv"
  ungate "$dir/sbp_range_window_changed.sv" "$dir/gate/sbp_range_window.sv"

  # the memories are black boxes whose read data are cut to free inputs, shared
  # by both designs; their address, enables and write data are matched and
  # proved like any other signal. The window's inputs from the correlator and
  # the sample FIFO's reset abort are cut to free inputs too, so the proof holds
  # for any input words and leaves the sample side out
  cat > "$dir/memories.v" <<'EOF'
(* blackbox *) module fakeram_256x64(input clk, input ce_in, input we_in, input [7:0] addr_in, input [63:0] wd_in, output [63:0] rd_out); endmodule
(* blackbox *) module fakeregfile_64x64(input wclk, input wen_in, input [5:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in, input rclk, input ren_in, input [5:0] raddr_in, output [63:0] rdata_out); endmodule
EOF
  {
    for design in gold gate; do
      cat <<EOF
read_verilog -lib $dir/memories.v
read_slang --top sbp_part tb/models/ICGx1_ASAP7_75t_R.sv $rtl $dir/$design/sbp_clutter.sv $dir/$design/sbp_history.sv $dir/$design/sbp_range_window.sv
chformal -remove
hierarchy -top sbp_part
proc
flatten
async2sync
expose -input w:cir_valid w:cir_data w:cir_marker w:cir_abort w:reset_abort w:u_clutter.background w:u_history.bank_data
opt_clean
rename sbp_part $design
design -stash $design
EOF
    done
  } > "$dir/equiv.ys"

  # the changed register is the only signal left unmatched
  echo "u_window.$register" > "$dir/blacklist.txt"

  # the status register that reads the full flag must be among the matched signals
  equiv_run "$dir" "$case" 12 "Presumably equivalent wires: sts_full_q_gold" || failures=$((failures + 1))
done

echo "window_reset_equiv: $(( $# - failures )) proved, $failures failed"
[ "$failures" -eq 0 ]
