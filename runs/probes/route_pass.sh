#!/usr/bin/env bash
# usage: [PROBE_SCRIPT=drt_pass.tcl] route_pass.sh ROOT INPUTS PASSES [VAR=VALUE ...]
# lays out ROOT as a clone (flow/ and runs/probes/ of this tree, build/ a
# folder with the route stage's inputs from INPUTS) and runs the probe there
# with exactly the environment below and the variables given
set -euo pipefail

tree=$(cd "$(dirname "$0")/../.." && pwd)
root=$1
inputs=$2
passes=$3
shift 3
script=runs/probes/${PROBE_SCRIPT:-route_pass.tcl}

rm -rf "$root"
mkdir -p "$root/build/flow" "$root/runs"
cp -r "$tree/flow" "$root/flow"
cp -r "$tree/runs/probes" "$root/runs/probes"
cp -r "$inputs"/. "$root/build/flow/"

cd "$root"
start=$(date +%s)
env -i PATH=/usr/local/bin:/usr/bin:/bin HOME="$HOME" LANG=C.UTF-8 TMPDIR=/tmp \
  FLOW_HOME="$FLOW_HOME" PDK_ROOT="$PDK_ROOT" NUM_CORES=8 \
  LEVEL=sbp_top BUILD_DIR=build/flow/sbp_top PROBE_PASSES="$passes" "$@" \
  setarch -R openroad -threads 8 -no_init -no_splash -exit \
  -log build/flow/sbp_top/probe.log "$script" >/dev/null 2>&1 || status=$?
echo "seconds $(( $(date +%s) - start )) status ${status:-0}"
grep '^probe violations' build/flow/sbp_top/probe.log || true
sha256sum build/flow/sbp_top/probe_before.odb build/flow/sbp_top/probe_before.def build/flow/sbp_top/probe_routed.def 2>/dev/null | sed "s| build/flow/sbp_top/| |"
