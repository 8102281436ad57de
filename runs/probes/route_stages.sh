#!/usr/bin/env bash
# usage: route_stages.sh ROOT INPUTS PASSES [VAR=VALUE ...]
# lays out ROOT as a clone of this tree with the top's route inputs from
# INPUTS and runs the top's route stages there as make prints them, under
# the caller's environment and the variables given, with the detailed router
# stopped after PASSES passes; a DEF is then written from 8_route.odb
set -euo pipefail

tree=$(cd "$(dirname "$0")/../.." && pwd)
root=$1
inputs=$2
passes=$3
shift 3

rm -rf "$root"
mkdir -p "$root/build/flow"
cp -r "$tree/flow" "$tree/Makefile" "$root/"
cp -r "$inputs"/. "$root/build/flow/"
sed -i "s/-droute_end_iter 64/-droute_end_iter $passes/" "$root/flow/detail_route.tcl"

cd "$root"
make -n -f "$tree/Makefile" -C "$tree" top-route BUILD=build/flow 2>/dev/null \
  | grep -E '^flow/stage.sh build/flow/sbp_top/8_(global|route)\.hash' > stages.sh
start=$(date +%s)
while read -r stage; do
  env "$@" bash -c "$stage" || echo "stage status $?"
done < stages.sh
echo "seconds $(( $(date +%s) - start ))"

cat > routed_def.tcl <<'TCL'
read_db build/flow/sbp_top/8_route.odb
write_def build/flow/sbp_top/8_route.def
TCL
setarch -R openroad -no_init -no_splash -exit routed_def.tcl >/dev/null 2>&1
grep -h '^router violations' build/flow/sbp_top/8_route/summary.rpt || true
sha256sum build/flow/sbp_top/8_global.odb build/flow/sbp_top/8_route.odb build/flow/sbp_top/8_route.def \
  | sed "s| build/flow/sbp_top/| |"
