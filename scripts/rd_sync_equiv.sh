#!/usr/bin/env bash
# usage: scripts/rd_sync_equiv.sh [VALUE ...]
# VALUE is a reset value of the FIFO's read pointer synchronizer in hex (8 bits, stage 1 in 7:4), default 10 01
set -euo pipefail
cd "$(dirname "$0")/.."
source scripts/equiv_run.sh

out=${EQUIV_DIR:-build/rd_sync_equiv}
mkdir -p "$out"
[ "$#" -gt 0 ] || set -- 10 01
failures=0

for value in "$@"; do
  [[ "$value" =~ ^[0-9a-fA-F]{1,2}$ ]] || { echo "FAIL  $value is not an 8-bit hex value"; exit 1; }
  dir=$out/$value
  rm -rf "$dir"
  mkdir -p "$dir"

  # copy of the synchronizer with the other reset value, used only by u_rd_sync
  sed -e "s/^module sbp_sync2 /module sbp_sync2_changed /" -e "s/sync_stage <= '0;/sync_stage <= 8'h$value;/" \
    rtl/sbp_sync2.sv > "$dir/sbp_sync2_changed.sv"
  perl -0pe 's/sbp_sync2(\s*#\(\s*\.WIDTH \(4\)\s*\)\s*u_rd_sync \()/sbp_sync2_changed$1/' \
    rtl/sbp_smp_fifo.sv > "$dir/sbp_smp_fifo_changed.sv"
  if [ "$(grep -c "8'h$value" "$dir/sbp_sync2_changed.sv")" -ne 1 ] \
     || [ "$(grep -c "sbp_sync2_changed" "$dir/sbp_smp_fifo_changed.sv")" -ne 1 ]; then
    echo "FAIL  $value: the RTL no longer has the expected synchronizer or instance"
    failures=$((failures + 1))
    continue
  fi

  # rd_gray is cut to a free input, so the write side is proved alone on smp_clk and for any read pointer.
  # the core side sees only wr_gray and entry of the write side, so it follows whatever its clock.
  cat > "$dir/equiv.ys" <<EOF
read_verilog -sv rtl/sbp_sync2.sv rtl/sbp_reset_sync.sv rtl/sbp_smp_fifo.sv
prep -top sbp_smp_fifo
flatten
async2sync
expose -input w:rd_gray
opt_clean
rename sbp_smp_fifo gold
design -stash gold

read_verilog -sv rtl/sbp_sync2.sv $dir/sbp_sync2_changed.sv rtl/sbp_reset_sync.sv $dir/sbp_smp_fifo_changed.sv
prep -top sbp_smp_fifo
flatten
async2sync
expose -input w:rd_gray
opt_clean
rename sbp_smp_fifo gate
design -stash gate
EOF

  # the changed register and its output are the only signals left unmatched
  printf '%s\n' u_rd_sync.sync_stage u_rd_sync.q rd_gray_smp > "$dir/blacklist.txt"

  equiv_run "$dir" "reset value 8'h$value" 6 || failures=$((failures + 1))
done

echo "rd_sync_equiv: $(( $# - failures )) proved, $failures failed"
[ "$failures" -eq 0 ]
