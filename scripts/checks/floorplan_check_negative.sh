#!/usr/bin/env bash
set -u
results=${1:?usage: floorplan_check_negative.sh RESULTS_DIR}
here=$(cd "$(dirname "$0")" && pwd)
project=$here/../..
copy=$(mktemp -d)
trap 'rm -rf "$copy"' EXIT
failed=0

# runs the check on one bad input and wants the named item to fail
refused() {
  local item=$1 what=$2
  shift 2
  python3 "$here/floorplan_check.py" --results "$results" "$@" > "$copy/check.log" 2>&1
  local status=$?
  grep -E '^FAIL' "$copy/check.log"
  if [ "$status" -eq 0 ] || ! grep -q "^FAIL $item:" "$copy/check.log"; then
    echo "the check passed $what"
    failed=1
  else
    echo "the check refused $what"
  fi
}

sed 's/^export MACRO_PLACE_HALO = .*/export MACRO_PLACE_HALO = 60 60/' "$project/flow/rpe_slice/config.mk" > "$copy/config.mk"
refused halo "a 60 um halo" --config "$copy/config.mk"

sed 's/localparam int OUT_DEPTH = [0-9]*;/localparam int OUT_DEPTH = 12;/' "$project/rtl/rpe_pkg.sv" > "$copy/rpe_pkg.sv"
refused "staging depth" "a staging depth of 12" --config "$project/flow/rpe_slice/config.mk" --package "$copy/rpe_pkg.sv"
exit $failed
