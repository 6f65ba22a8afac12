#!/usr/bin/env bash
# usage: handoff.sh DEST SLICE_RESULTS TOP_RESULTS VIEWS
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
dest=$1
mkdir -p "$dest"
for level in rpe_slice pacaya_rpe; do
  results=$2
  [ "$level" = pacaya_rpe ] && results=$3
  cp "$results/6_final.gds" "$dest/$level.gds"
  cp "$results/6_final.v" "$dest/$level.v"
  cp "$results/6_final.spef" "$dest/$level.spef"
  cp "$4/$level.lef" "$4/${level}_slow.lib" "$4/${level}_typ.lib" "$4/${level}_fast.lib" "$dest/"
  cp "$root/constraints/$level.sdc" "$root/constraints/${level}_shift.sdc" "$dest/"
done
ls "$dest"
