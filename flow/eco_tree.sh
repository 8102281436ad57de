#!/usr/bin/env bash
# usage: flow/eco_tree.sh TREE [PATCH ...]
# copies the frozen design's sources to TREE, applies each patch in order and
# writes TREE/sbp_top.json and TREE/sbp_part.json, whose paths count from the
# project's root
set -euo pipefail
cd "$(dirname "$0")/.."

tree=${1:?usage: flow/eco_tree.sh TREE [PATCH ...]}
shift

rm -rf "$tree"
mkdir -p "$tree/tests"
cp -r rtl tb model designs "$tree/"
cp -r tests/cases "$tree/tests/"

# a patch that does not apply exactly stops the build
for patch_file in "$@"; do
  patch --forward --strip=1 --no-backup-if-mismatch --reject-file=- --silent \
    --directory="$tree" --input="$PWD/$patch_file" \
    || { echo "eco_tree: $patch_file does not apply to $tree"; exit 1; }
done

# design files for the sign-off, the flow and the scripts, which run from
# the project's root
for design in sbp_top sbp_part; do
  jq --arg tree "$tree/" '
    .files |= map($tree + .) |
    .inc |= map($tree + .) |
    .model |= $tree + . |
    .bench.files |= map($tree + .) |
    .bench.inc |= map($tree + .) |
    .bench.data |= map($tree + .) |
    .bench.plusargs |= map(gsub("\\+case="; "+case=" + $tree))' \
    "$tree/designs/$design.json" > "$tree/$design.json"
done
