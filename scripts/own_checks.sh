#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=8
flow=build/flow
signoff=build/signoff

# inputs
# the final databases and signoff's netlists and parasitics by default.
# --placed takes the placed databases, with netlists and parasitics
# estimated here and ideal clocks for the slack
stage=final
if [ "${1:-}" = "--placed" ]; then
  stage=placed
fi
out=build/checks/$stage
logs=$out/logs
mkdir -p "$logs"
part_db=$flow/sbp_part/final.odb
top_db=$flow/sbp_top/final.odb
part_netlist=$signoff/sbp_part/layout/final.v
top_netlist=$signoff/sbp_top/layout/final.v
spef() { echo "$signoff/$1/parasitics/$2.spef"; }
clocks=propagated
if [ "$stage" = placed ]; then
  part_db=$flow/sbp_part/6_place.odb
  top_db=$flow/sbp_top/6_place.odb
  part_netlist=$out/views/sbp_part.v
  top_netlist=$out/views/sbp_top.v
  spef() { echo "$out/views/$1.spef"; }
  clocks=ideal
fi

passed=0
failed=0
check() {
  local name=$1
  shift
  local log=$logs/${name// /_}.log
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-26s %s\n' "$name" "$log"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-26s %s\n' "$name" "$log"
  fi
}

# cells of the functional ECOs, which the flat timing must find on paths in
# the func mode (scan shift holds their inputs by case analysis)
through="u_spine/u_packer/full_scale_q* u_spine/u_scheduler/readout_restart_*"
if [ "$stage" = placed ]; then
  through=""
fi

openroad_run=(openroad -threads "$threads" -no_init -no_splash -exit)
sta_run=(sta -threads "$threads" -no_init -no_splash -exit)

# estimated views of the placed levels
# these are no checks, and a check that then misses its input fails
if [ "$stage" = placed ]; then
  for level in sbp_part sbp_top; do
    block_lib=()
    if [ $level = sbp_top ]; then
      block_lib=(CHECK_BLOCK_LIB=$flow/sbp_part/sbp_part_ss.lib)
    fi
    if ! env CHECK_DB="$flow/$level/6_place.odb" CHECK_OUT="$out/views/$level" "${block_lib[@]}" \
        openroad -threads 2 -no_init -no_splash -exit scripts/placed_views.tcl >"$logs/views_$level.log" 2>&1; then
      echo "views of $level not written ($logs/views_$level.log)"
    fi
  done
fi

# flat timing, one session for each mode and corner
for mode in func shift; do
  for corner in SS FF; do
    check "flat_timing $mode $corner" env SIGNOFF_MODE=$mode CHECK_CORNER=$corner CHECK_CLOCKS=$clocks \
      CHECK_THROUGH="$([ $mode = func ] && echo "$through")" \
      CHECK_REPORTS="$out/timing/${mode}_$corner" CHECK_MEMORY_VIEWS=$flow/views \
      CHECK_PART_NETLIST="$part_netlist" CHECK_TOP_NETLIST="$top_netlist" \
      CHECK_PART_SPEF="$(spef sbp_part $corner)" CHECK_TOP_SPEF="$(spef sbp_top $corner)" \
      "${sta_run[@]}" scripts/flat_timing.tcl
  done
done

# clock trees at SS in both modes, always propagated; make clock-reports
# adds TT and FF
for mode in func shift; do
  check "clock_instances $mode SS" env SIGNOFF_MODE=$mode CHECK_CORNER=SS \
    CHECK_REPORTS="$out/clock" CHECK_MEMORY_VIEWS=$flow/views \
    CHECK_PART_NETLIST="$part_netlist" CHECK_TOP_NETLIST="$top_netlist" \
    CHECK_PART_SPEF="$(spef sbp_part SS)" CHECK_TOP_SPEF="$(spef sbp_top SS)" \
    "${sta_run[@]}" scripts/clock_instances.tcl
done

# clock gates and the registers behind each
for level in sbp_part sbp_top; do
  db=$part_db
  [ $level = sbp_top ] && db=$top_db
  check "clock_gates $level" env CHECK_DB="$db" CHECK_OUT="$out/clock_gates_$level.txt" \
    "${openroad_run[@]}" scripts/clock_gates.tcl
done

# cell counts and floorplan
check "hold_buffers" env CHECK_PART_DB="$part_db" CHECK_TOP_DB="$top_db" "${openroad_run[@]}" scripts/hold_buffers.tcl
check "vt_share" env CHECK_PART_DB="$part_db" CHECK_TOP_DB="$top_db" "${openroad_run[@]}" scripts/vt_share.tcl
check "channels" env CHECK_TOP_DB="$top_db" "${openroad_run[@]}" scripts/channels.tcl

# scan shift through every chain
check "scan_shift" env SCAN_OUT="$out/scan" scripts/scan_shift.sh "$part_netlist" "$top_netlist"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
