#!/usr/bin/env bash
set -u
results=${1:?usage: floorplan_check_negative.sh RESULTS_DIR}
here=$(cd "$(dirname "$0")" && pwd)
copy=$(mktemp -d)
trap 'rm -rf "$copy"' EXIT

sed 's/^export MACRO_PLACE_HALO = .*/export MACRO_PLACE_HALO = 60 60/' "$here/../../flow/rpe_slice/config.mk" > "$copy/config.mk"
python3 "$here/floorplan_check.py" --config "$copy/config.mk" --results "$results" > "$copy/check.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$copy/check.log"

if [ "$status" -eq 0 ] || ! grep -q '^FAIL halo:' "$copy/check.log"; then
  echo "the check passed a 60 um halo"
  exit 1
fi
echo "the check refused a 60 um halo"
