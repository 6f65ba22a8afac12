#!/usr/bin/env bash
set -u
results=${1:?usage: floorplan_check_negative.sh RESULTS_DIR}
here=$(cd "$(dirname "$0")" && pwd)
project=$here/../..
copy=$(mktemp -d)
trap 'rm -rf "$copy"' EXIT
failed=0

# a halo over the limit
sed 's/^export MACRO_PLACE_HALO = .*/export MACRO_PLACE_HALO = 60 60/' "$project/flow/rpe_slice/config.mk" > "$copy/config.mk"
python3 "$here/floorplan_check.py" --config "$copy/config.mk" --results "$results" > "$copy/halo.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$copy/halo.log"
if [ "$status" -eq 0 ] || ! grep -q '^FAIL halo:' "$copy/halo.log"; then
  echo "the check passed a 60 um halo"
  failed=1
else
  echo "the check refused a 60 um halo"
fi

# a staging buffer of 12 entries
sed 's/localparam int OUT_DEPTH = [0-9]*;/localparam int OUT_DEPTH = 12;/' "$project/rtl/rpe_pkg.sv" > "$copy/rpe_pkg.sv"
python3 "$here/floorplan_check.py" --config "$project/flow/rpe_slice/config.mk" --results "$results" \
  --package "$copy/rpe_pkg.sv" > "$copy/depth.log" 2>&1
status=$?
grep -E '^FAIL' "$copy/depth.log"
if [ "$status" -eq 0 ] || ! grep -q '^FAIL staging depth:' "$copy/depth.log"; then
  echo "the check passed a staging depth of 12"
  failed=1
else
  echo "the check refused a staging depth of 12"
fi
exit $failed
